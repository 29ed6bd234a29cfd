THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
export TMPDIR := /tmp

LEVELS := hsr_lane manatee_hsr
JSON_hsr_lane := designs/hsr_lane.json
JSON_manatee_hsr := design.json

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB := build/kit/$(SRAM)_TT_1p8V_25C.lib
LANE_VIEWS := build/hsr_lane/hsr_lane.lef $(foreach corner,slow typical fast,build/hsr_lane/hsr_lane_$(corner).lib)

STAGES := floorplan pdn tap scan global_place repair detail_place
STAGE_floorplan := 2_floorplan
STAGE_pdn := 3_pdn
STAGE_tap := 4_tap
STAGE_scan := 5_scan
STAGE_global_place := 6_global_place
STAGE_repair := 7_repair
STAGE_detail_place := 8_detail_place
INPUT_floorplan := 1_synth.v
INPUT_pdn := 2_floorplan.odb
INPUT_tap := 3_pdn.odb
INPUT_scan := 4_tap.odb
INPUT_global_place := 5_scan.odb
INPUT_repair := 6_global_place.odb
INPUT_detail_place := 7_repair.odb
SETTINGS_floorplan := floorplan
SETTINGS_pdn := pdn
SETTINGS_tap := floorplan
SETTINGS_scan := scan
SETTINGS_global_place := place scan
SETTINGS_repair := place
SETTINGS_detail_place := place

# the lane goes on from placement to a routed, filled database and its GDS
LANE_STAGES := cts global_route detail_route
STAGE_cts := 9_cts
STAGE_global_route := 10_global_route
STAGE_detail_route := 11_detail_route
INPUT_cts := 8_detail_place.odb
INPUT_global_route := 9_cts.odb
INPUT_detail_route := 10_global_route.odb
SETTINGS_cts := place cts
SETTINGS_global_route := place route
SETTINGS_detail_route := place route
SCRIPTS_cts := flow/summary.tcl
SCRIPTS_global_route := flow/summary.tcl
SCRIPTS_detail_route := flow/summary.tcl

.PHONY: all lane top views ci ci-model ci-function ci-lane ci-early clean FORCE
.PHONY: hsr_lane-final hsr_lane-gds hsr_lane-route-image redo-hsr_lane-final
all: lane top
lane: hsr_lane-report views
top: manatee_hsr-report
views: $(LANE_VIEWS)
ci: ci-model ci-function ci-lane ci-early

# continuous integration, aimed at 20 minutes
ci-model:
	python3 -m pytest -q tests/test_model.py

ci-function:
	signoff run signoff/manatee_hsr.toml --only lock,design,bench,mutants -j $(THREADS) --out build/ci/manatee_hsr
	signoff run signoff/hsr_lane.toml --only lock,design,bench,mutants -j $(THREADS) --out build/ci/hsr_lane

ci-lane: check-hsr_lane

ci-early: build/hsr_lane/6_global_place.odb build/manatee_hsr/1_synth.v
	signoff run signoff/hsr_lane.toml --early build/hsr_lane/6_global_place.odb -j $(THREADS) --out build/ci/hsr_lane.early
	signoff run signoff/manatee_hsr.toml --early build/manatee_hsr/1_synth.v -j $(THREADS) --out build/ci/manatee_hsr.early

# content hashes: a target is redone when the content of an input changes
hashed = $(patsubst %,build/hash/%.md5,$(1))
build/hash/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# sram view without the 0.04 ns pin slew limit, which no cell meets
$(SRAM_LIB): $(call hashed,$(SRAM_KIT_LIB))
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $(SRAM_KIT_LIB) > $@

OPENROAD_COMMON := flow/load.tcl flow/settings/kit.tcl $(SRAM_LIB)
run_openroad = mkdir -p build/$(1)/logs && \
  LEVEL=$(1) THREADS=$(THREADS) INPUT=$(3) OUTPUT=$(4) $(5) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
  -log build/$(1)/logs/$(2).log flow/$(2).tcl

define level_rules
SOURCES_$(1) := $$(shell python3 flow/sources.py $$(JSON_$(1)) files)
INPUTS_$(1) := $$(OPENROAD_COMMON) flow/supplies.tcl flow/settings/$(1)/views.tcl constraints/$(1).sdc $$(if $$(filter manatee_hsr,$(1)),$$(LANE_VIEWS))

build/$(1)/1_synth.v: $$(call hashed,$$(SOURCES_$(1)) $$(JSON_$(1)) flow/synth.tcl flow/sources.py flow/settings/kit.tcl flow/settings/synth.tcl flow/settings/$(1)/synth.tcl) $$(SRAM_LIB)
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) DESIGN_JSON=$$(JSON_$(1)) OUTPUT=$$@ $$(YOSYS) -q -l build/$(1)/logs/1_synth.log -c flow/synth.tcl

$(1)-synth: build/$(1)/1_synth.v

build/$(1)/reports/place_timing.rpt: $$(call hashed,build/$(1)/8_detail_place.odb flow/report.tcl flow/settings/$(1)/place.tcl $$(INPUTS_$(1)))
	$$(call run_openroad,$(1),report,build/$(1)/8_detail_place.odb,$$@)

build/$(1)/reports/place.png: $$(call hashed,build/$(1)/8_detail_place.odb flow/image.tcl)
	INPUT=build/$(1)/8_detail_place.odb OUTPUT=$$@ xvfb-run -a \
	  $$(OPENROAD) -gui -no_init -no_splash -no_settings -log build/$(1)/logs/image.log flow/image.tcl

$(1)-report: build/$(1)/reports/place_timing.rpt build/$(1)/reports/place.png
endef

define stage_rules
build/$(1)/$(STAGE_$(2)).odb: $$(call hashed,build/$(1)/$(INPUT_$(2)) flow/$(2).tcl $$(SCRIPTS_$(2)) $$(wildcard $$(patsubst %,flow/settings/$(1)/%.tcl,$$(SETTINGS_$(2)))) $$(INPUTS_$(1)))
	$$(call run_openroad,$(1),$(2),build/$(1)/$(INPUT_$(2)),$$@)

$(1)-$(2): build/$(1)/$(STAGE_$(2)).odb

redo-$(1)-$(2):
	rm -f build/$(1)/$(STAGE_$(2)).odb
	$$(MAKE) $(1)-$(2)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach stage,$(LANE_STAGES),$(eval $(call stage_rules,hsr_lane,$(stage))))

# fill, supplies and the stream in one session
LANE_FINAL := build/hsr_lane/12_final.odb build/hsr_lane/hsr_lane.gds
$(LANE_FINAL) &: $(call hashed,build/hsr_lane/11_detail_route.odb flow/final.tcl flow/stream.py flow/summary.tcl flow/settings/hsr_lane/route.tcl $(INPUTS_hsr_lane))
	$(call run_openroad,hsr_lane,final,build/hsr_lane/11_detail_route.odb,build/hsr_lane/12_final.odb,GDS=build/hsr_lane/hsr_lane.gds)

hsr_lane-final hsr_lane-gds: $(LANE_FINAL)

redo-hsr_lane-final:
	rm -f $(LANE_FINAL)
	$(MAKE) hsr_lane-final

build/hsr_lane/reports/route.png: $(call hashed,build/hsr_lane/11_detail_route.odb flow/image.tcl)
	INPUT=build/hsr_lane/11_detail_route.odb OUTPUT=$@ WIDTH=2400 xvfb-run -a \
	  $(OPENROAD) -gui -no_init -no_splash -no_settings -log build/hsr_lane/logs/route_image.log flow/image.tcl

hsr_lane-route-image: build/hsr_lane/reports/route.png

# lane views for the top, one session a corner
build/hsr_lane/hsr_lane_%.lib: $(call hashed,build/hsr_lane/8_detail_place.odb flow/abstract.tcl $(INPUTS_hsr_lane))
	$(call run_openroad,hsr_lane,abstract,build/hsr_lane/8_detail_place.odb,$@,VIEW_CORNER=$*)

build/hsr_lane/hsr_lane.lef: build/hsr_lane/hsr_lane_slow.lib

# floorplan and scan targets of a placed level; the top is judged legalized
CHECK_hsr_lane := 6_global_place
CHECK_manatee_hsr := 8_detail_place
.SECONDEXPANSION:
check-%: build/%/$$(CHECK_$$*).odb
	LEVEL=$* DATABASE=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

clean:
	rm -rf build/hsr_lane build/manatee_hsr build/kit build/hash
