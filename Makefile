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
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_LEF := build/kit/$(SRAM).lef
CELL_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELL_LEF := build/kit/sky130_fd_sc_hd.lef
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

# both levels go on from placement to a routed, filled database and its GDS
ROUTE_STAGES := cts global_route detail_route antennas
STAGE_cts := 9_cts
STAGE_global_route := 10_global_route
STAGE_detail_route := 11_route
STAGE_antennas := 11_detail_route
STAGE_eco := 11_eco
INPUT_cts := 8_detail_place.odb
INPUT_global_route := 9_cts.odb
INPUT_detail_route := 10_global_route.odb
# the top routes on guides that keep its inner clock nets on the clock layers
INPUT_detail_route_manatee_hsr := 10_clock_lift.odb
INPUT_antennas := 11_route.odb
INPUT_eco := 11_detail_route.odb
SETTINGS_cts := place cts
SETTINGS_global_route := place route
SETTINGS_detail_route := place route
SETTINGS_antennas := place route antennas
# a level's own ECO settings, where it has them
SETTINGS_eco := place route cts eco antennas
SCRIPTS_global_place := flow/scan_stitch.tcl flow/port_registers.tcl
# planned repeaters and the scan-enable tree, which only the top asks for
SCRIPTS_repair_manatee_hsr := flow/port_repeaters.tcl flow/scan_enable.tcl
SCRIPTS_cts := flow/summary.tcl flow/clock_groups.tcl
SCRIPTS_cts_manatee_hsr := flow/htree.tcl flow/gate_balance.tcl flow/spine_balance.tcl
SCRIPTS_global_route := flow/summary.tcl flow/tap_guides.tcl flow/free_diodes.tcl
SCRIPTS_detail_route := flow/summary.tcl
# buffers for the nets that diodes would not bring under their bound
SCRIPTS_antennas := flow/summary.tcl flow/reroute.tcl flow/antenna_repair.tcl flow/free_diodes.tcl flow/eco_route.tcl flow/antenna_buffers.tcl
SCRIPTS_eco := flow/summary.tcl flow/extract.tcl flow/eco_route.tcl flow/clock_groups.tcl flow/reroute.tcl flow/antenna_repair.tcl flow/free_diodes.tcl flow/antenna_buffers.tcl
# the clock balance of the routed tree and the lanes' input hold budget,
# which only the top's settings ask for
SCRIPTS_eco_manatee_hsr := flow/eco_clock.tcl flow/lane_hold.tcl scripts/lane_budgets.tcl

.PHONY: all lane top views handoff signoff ci ci-model ci-function ci-lane ci-early clean FORCE
all: lane top
lane: hsr_lane-final views
top: manatee_hsr-final
views: $(LANE_VIEWS)
ci: ci-model ci-function ci-lane ci-early

# continuous integration, aimed at 20 minutes
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_netlist_checks.py tests/test_own_checks.py \
	  tests/test_gds_antenna.py tests/test_kit_lef.py

ci-function:
	signoff run signoff/manatee_hsr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/manatee_hsr
	signoff run signoff/hsr_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/hsr_lane

ci-lane: check-hsr_lane

ci-early: build/hsr_lane/6_global_place.odb build/manatee_hsr/1_synth.v
	signoff run signoff/hsr_lane.toml --early build/hsr_lane/6_global_place.odb -j $(THREADS) --out build/ci/hsr_lane.early
	signoff run signoff/manatee_hsr.toml --early build/manatee_hsr/1_synth.v -j $(THREADS) --out build/ci/manatee_hsr.early

# Built files stay in place. A bare .SECONDARY: marks every file
# intermediate, and make 4.4 then looks through a hash to its FORCE
# prerequisite and redoes every stage from synthesis on a resumed run.
.NOTINTERMEDIATE:

# content hashes: a target is redone when the content of an input changes
hashed = $(patsubst %,build/hash/%.md5,$(1))
build/hash/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# sram view without the 0.04 ns pin slew limit, which no cell meets
$(SRAM_LIB): $(call hashed,$(SRAM_KIT_LIB))
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $(SRAM_KIT_LIB) > $@

# The kit's abstracts with the antenna areas that their layouts hold
# (flow/kit_lef.py): the sram's inputs, which have no gate area in its LEF,
# get 0.06 um2, and the diode cell's pin loses the gate area that its LEF
# gives beside its diffusion, so that every antenna repair and check counts
# the gates and diffusion that the GDS holds.
$(SRAM_LEF): $(call hashed,$(SRAM_KIT_LEF) flow/kit_lef.py)
	@mkdir -p $(@D)
	python3 flow/kit_lef.py $(SRAM_KIT_LEF) $@

$(CELL_LEF): $(call hashed,$(CELL_KIT_LEF) flow/kit_lef.py)
	@mkdir -p $(@D)
	python3 flow/kit_lef.py $(CELL_KIT_LEF) $@

OPENROAD_COMMON := flow/load.tcl flow/settings/kit.tcl $(SRAM_LIB) $(CELL_LEF)
run_openroad = mkdir -p build/$(1)/logs && \
  LEVEL=$(1) THREADS=$(THREADS) INPUT=$(3) OUTPUT=$(4) $(5) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
  -log build/$(1)/logs/$(or $(6),$(2)).log flow/$(2).tcl

define level_rules
SOURCES_$(1) := $$(shell python3 flow/sources.py $$(JSON_$(1)) files)
INPUTS_$(1) := $$(OPENROAD_COMMON) flow/supplies.tcl flow/settings/$(1)/views.tcl constraints/$(1).sdc $$(if $$(filter manatee_hsr,$(1)),$$(LANE_VIEWS) $$(SRAM_LEF))

build/$(1)/1_synth.v: $$(call hashed,$$(SOURCES_$(1)) $$(JSON_$(1)) flow/synth.tcl flow/sources.py flow/settings/kit.tcl flow/settings/synth.tcl flow/settings/$(1)/synth.tcl $$(SRAM_LIB))
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) DESIGN_JSON=$$(JSON_$(1)) OUTPUT=$$@ $$(YOSYS) -q -l build/$(1)/logs/1_synth.log -c flow/synth.tcl

$(1)-synth: build/$(1)/1_synth.v

build/$(1)/reports/place_timing.rpt: $$(call hashed,build/$(1)/8_detail_place.odb flow/report.tcl flow/settings/$(1)/place.tcl $$(INPUTS_$(1)))
	$$(call run_openroad,$(1),report,build/$(1)/8_detail_place.odb,$$@)

build/$(1)/reports/place.png: $$(call hashed,build/$(1)/8_detail_place.odb flow/image.tcl flow/settings/$(1)/cts.tcl)
	LEVEL=$(1) INPUT=build/$(1)/8_detail_place.odb OUTPUT=$$@ xvfb-run -a \
	  $$(OPENROAD) -gui -no_init -no_splash -no_settings -log build/$(1)/logs/image.log flow/image.tcl

$(1)-report: build/$(1)/reports/place_timing.rpt build/$(1)/reports/place.png
endef

define stage_rules
build/$(1)/$(STAGE_$(2)).odb: $$(call hashed,build/$(1)/$(or $(INPUT_$(2)_$(1)),$(INPUT_$(2))) flow/$(2).tcl $$(SCRIPTS_$(2)) $$(SCRIPTS_$(2)_$(1)) $$(wildcard $$(patsubst %,flow/settings/$(1)/%.tcl,$$(SETTINGS_$(2)))) $$(INPUTS_$(1)))
	$$(call run_openroad,$(1),$(2),build/$(1)/$(or $(INPUT_$(2)_$(1)),$(INPUT_$(2))),$$@)

$(1)-$(2): build/$(1)/$(STAGE_$(2)).odb

redo-$(1)-$(2):
	rm -f build/$(1)/$(STAGE_$(2)).odb
	$$(MAKE) $(1)-$(2)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(foreach stage,$(ROUTE_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# The top's global route lays some inner clock nets (those that clock no
# register directly) on met1 and met2 after its repairs, although their
# layers are met3 to met5. Their runs there are lifted onto the clock
# layers before the detailed route (flow/clock_lift.tcl).
build/manatee_hsr/10_clock_lift.odb: $(call hashed,build/manatee_hsr/10_global_route.odb flow/clock_lift.tcl flow/guide_lift.tcl flow/settings/manatee_hsr/place.tcl flow/settings/manatee_hsr/route.tcl $(INPUTS_manatee_hsr))
	$(call run_openroad,manatee_hsr,clock_lift,build/manatee_hsr/10_global_route.odb,$@)

manatee_hsr-clock_lift: build/manatee_hsr/10_clock_lift.odb

# Rounds of repair on the routed layout, each against parasitics extracted
# from the round before: the first round's new buffers have no parasitics
# while it repairs. Each round knows its number and the count, since the
# top's clock balance treats single registers in the last round only
# (flow/eco_clock.tcl).
# The top takes a third round: in trial t16 the second round's routing
# lengthened a buf_2's 600 um net with eleven antenna diodes from 0.157 to
# 0.205 pF, over the cell's 0.199 pF and 1.5 ns of slew at the slow corner,
# after that round's repair.
ECO_ROUNDS_hsr_lane := 1 2
ECO_ROUNDS_manatee_hsr := 1 2 3

# At the top, nets still over the antenna ratio on met1 are routed again
# with met1 only at their pins (flow/antenna_lift.tcl), after the antenna
# stage and again after the ECO: the ECO and the top's last repair read the
# lifted databases. The lane has no such nets and reads its own.
ECO_INPUT_hsr_lane := 11_detail_route
ECO_INPUT_manatee_hsr := 11_detail_route_lift
FINAL_INPUT_hsr_lane := 11_antenna_gds
FINAL_INPUT_manatee_hsr := 11_antenna_gds
define lift_rules
build/manatee_hsr/$(1)_lift.odb: $$(call hashed,build/manatee_hsr/$(1).odb flow/antenna_lift.tcl flow/antenna_lift_repair.tcl flow/guide_lift.tcl flow/reroute.tcl flow/eco_route.tcl flow/summary.tcl flow/settings/manatee_hsr/place.tcl flow/settings/manatee_hsr/route.tcl $$(INPUTS_manatee_hsr))
	$$(call run_openroad,manatee_hsr,antenna_lift,build/manatee_hsr/$(1).odb,$$@,,$(1)_lift)

manatee_hsr-$(1)_lift: build/manatee_hsr/$(1)_lift.odb
endef
$(foreach stage,11_detail_route 11_eco,$(eval $(call lift_rules,$(stage))))

eco_input = build/$(1)/$(if $(filter 1,$(2)),$(ECO_INPUT_$(1)),11_eco_$(words $(wordlist 2,$(2),$(ECO_ROUNDS_$(1)))))
# Each round is a target of its own, so that a stopped run resumes at the
# round that it had not finished.
ECO_DEPENDS = flow/eco.tcl flow/extract.tcl $(SCRIPTS_eco) $(SCRIPTS_eco_$(1)) $(wildcard $(patsubst %,flow/settings/$(1)/%.tcl,$(SETTINGS_eco))) $(INPUTS_$(1))
define eco_round_rules
build/$(1)/11_eco_$(2).odb: $$(call hashed,$$(call eco_input,$(1),$(2)).odb $$(call ECO_DEPENDS,$(1)))
	$$(call run_openroad,$(1),extract,$$(call eco_input,$(1),$(2)).odb,build/$(1)/eco$(2),,extract_$(2)) && \
	  $$(call run_openroad,$(1),eco,$$(call eco_input,$(1),$(2)).odb,build/$(1)/11_eco_$(2).odb,SPEF=build/$(1)/eco$(2) ECO_ROUND=$(2) ECO_ROUNDS=$$(words $$(ECO_ROUNDS_$(1))),eco_$(2))
endef
define eco_rules
build/$(1)/11_eco.odb: $$(call hashed,build/$(1)/11_eco_$$(lastword $$(ECO_ROUNDS_$(1))).odb)
	cp build/$(1)/11_eco_$$(lastword $$(ECO_ROUNDS_$(1))).odb $$@

$(1)-eco: build/$(1)/11_eco.odb
endef
$(foreach level,$(LEVELS),$(foreach round,$(ECO_ROUNDS_$(level)),$(eval $(call eco_round_rules,$(level),$(round)))))
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# Last repairs of the routed lane after its ECO (flow/eco_fix.tcl), in
# rounds: clock buffers whose registers see more slew at the typical corner
# than the level allows split their registers with a copy, gate pins still
# over the antenna ratio take a diode beside any pin of their net, only the
# changed nets are routed again, and one ECO round repairs the timing that
# this moved.
ECO_FIX_LEVELS := hsr_lane
ECO_FIX_INPUT_hsr_lane := 11_eco
define eco_fix_rules
build/$(1)/11_eco_fix.odb: $$(call hashed,build/$(1)/$(ECO_FIX_INPUT_$(1)).odb flow/eco_fix.tcl flow/eco_fix_edit.tcl flow/extract_typical.tcl flow/free_diodes.tcl flow/eco.tcl flow/extract.tcl $$(SCRIPTS_eco) $$(SCRIPTS_eco_$(1)) $$(wildcard $$(patsubst %,flow/settings/$(1)/%.tcl,$$(SETTINGS_eco) eco_fix)) $$(INPUTS_$(1)))
	$$(call run_openroad,$(1),eco_fix,build/$(1)/$(ECO_FIX_INPUT_$(1)).odb,$$@)

$(1)-eco_fix: build/$(1)/11_eco_fix.odb
endef
$(foreach level,$(ECO_FIX_LEVELS),$(eval $(call eco_fix_rules,$(level))))

# Last repair of the routed top after its ECO (flow/clock_split.tcl), in
# rounds: a clock buffer whose loads see more slew at the slow corner than
# the level allows shares them with a copy beside it, only the changed nets
# are routed again, and one ECO round repairs the timing that this moved.
build/manatee_hsr/11_clock_split.odb: $(call hashed,build/manatee_hsr/11_eco_lift.odb flow/clock_split.tcl flow/clock_split_edit.tcl flow/split_sinks.tcl flow/guide_lift.tcl flow/eco.tcl flow/extract.tcl $(SCRIPTS_eco) $(SCRIPTS_eco_manatee_hsr) $(wildcard $(patsubst %,flow/settings/manatee_hsr/%.tcl,$(SETTINGS_eco) clock_split)) $(INPUTS_manatee_hsr))
	$(call run_openroad,manatee_hsr,clock_split,build/manatee_hsr/11_eco_lift.odb,$@)

manatee_hsr-clock_split: build/manatee_hsr/11_clock_split.odb

# Antenna repair of both levels on their streamed layout, the last stage
# before the final one (flow/antenna_gds.tcl): the own check on the GDS
# (scripts/gds_antenna) names the gate pins over the limit, which take
# diodes or a buffer, and one ECO round repairs the timing after.
ANTENNA_GDS_INPUT_hsr_lane := 11_eco_fix
ANTENNA_GDS_INPUT_manatee_hsr := 11_clock_split
GDS_ANTENNA := scripts/gds_antenna/gds_antenna.py scripts/gds_antenna/name_violations.tcl
define antenna_gds_rules
build/$(1)/11_antenna_gds.odb: $$(call hashed,build/$(1)/$(ANTENNA_GDS_INPUT_$(1)).odb flow/antenna_gds.tcl flow/antenna_gds_stream.tcl flow/antenna_gds_edit.tcl flow/stream_gds.tcl flow/stream.py flow/free_diodes.tcl flow/eco.tcl flow/extract.tcl $$(GDS_ANTENNA) $$(SCRIPTS_eco) $$(SCRIPTS_eco_$(1)) $$(wildcard $$(patsubst %,flow/settings/$(1)/%.tcl,$$(SETTINGS_eco) antenna_gds)) $$(INPUTS_$(1)) $$(if $$(filter manatee_hsr,$(1)),build/hsr_lane/hsr_lane.gds))
	$$(call run_openroad,$(1),antenna_gds,build/$(1)/$(ANTENNA_GDS_INPUT_$(1)).odb,$$@)

$(1)-antenna_gds: build/$(1)/11_antenna_gds.odb
endef
$(foreach level,$(LEVELS),$(eval $(call antenna_gds_rules,$(level))))

# fill, supplies, stream, netlist and extraction in one session
CORNERS := slow typical fast
define final_rules
FINAL_$(1) := build/$(1)/12_final.odb build/$(1)/$(1).gds build/$(1)/$(1).v $(foreach corner,$(CORNERS),build/$(1)/$(1)_$(corner).spef)
$$(FINAL_$(1)) &: $$(call hashed,build/$(1)/$(FINAL_INPUT_$(1)).odb flow/final.tcl flow/stream_gds.tcl flow/stream.py flow/summary.tcl flow/settings/$(1)/route.tcl $$(INPUTS_$(1)) $$(if $$(filter manatee_hsr,$(1)),build/hsr_lane/hsr_lane.gds))
	$$(call run_openroad,$(1),final,build/$(1)/$(FINAL_INPUT_$(1)).odb,build/$(1)/12_final.odb,GDS=build/$(1)/$(1).gds)

$(1)-final $(1)-gds: $$(FINAL_$(1))

redo-$(1)-final:
	rm -f $$(FINAL_$(1))
	$$(MAKE) $(1)-final

# cells coloured by unit, macros labelled, straps and the clock tree shown;
# runs/ keeps the pictures of the run that the README names
build/$(1)/reports/route.png: $$(call hashed,build/$(1)/12_final.odb flow/image.tcl flow/settings/$(1)/cts.tcl)
	LEVEL=$(1) INPUT=build/$(1)/12_final.odb OUTPUT=$$@ WIDTH=1600 xvfb-run -a \
	  $$(OPENROAD) -gui -no_init -no_splash -no_settings -log build/$(1)/logs/route_image.log flow/image.tcl

$(1)-route-image: build/$(1)/reports/route.png
endef
$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level))))

# timing views and abstracts from the routed levels, one session a corner;
# the lane's serve the top, the top's go to chip integration
MODES := func shift
define view_rules
build/$(1)/$(1)_%.lib: $$(call hashed,build/$(1)/12_final.odb build/$(1)/$(1)_%.spef flow/abstract.tcl flow/settings/$(1)/floorplan.tcl $$(INPUTS_$(1)))
	$$(call run_openroad,$(1),abstract,build/$(1)/12_final.odb,$$@,VIEW_CORNER=$$* SPEF=build/$(1)/$(1)_$$*.spef,abstract_$$*)

build/$(1)/$(1).lef: build/$(1)/$(1)_slow.lib

# Each corner's view is named as a target here, so that make takes the
# pattern above for it also where only a hash asks for the view (make uses
# the hash's pattern rule once in a chain of rules).
$(foreach corner,$(CORNERS),build/$(1)/$(1)_$(corner).lib): | build/$(1)/12_final.odb

# netlist with supply pins
build/$(1)/$(1)_power.v: $$(call hashed,build/$(1)/12_final.odb scripts/power_netlist.tcl)
	INPUT=build/$(1)/12_final.odb OUTPUT=$$@ $$(OPENROAD) -no_init -no_splash -threads $$(THREADS) -exit \
	  -log build/$(1)/logs/power_netlist.log scripts/power_netlist.tcl

HANDOFF_$(1) := build/$(1)/$(1).gds build/$(1)/$(1).lef build/$(1)/$(1).v build/$(1)/$(1)_power.v \
  $(foreach corner,$(CORNERS),build/$(1)/$(1)_$(corner).lib build/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),build/$(1)/$(1)_$(mode)_$(corner).sdc))
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# constraints as sign-off reads them, one file a mode and corner, with the
# layout's reference pins
define sdc_rules
build/$(1)/$(1)_$(2)_$(3).sdc: $$(call hashed,build/$(1)/12_final.odb build/$(1)/$(1)_$(3).spef flow/handoff_sdc.tcl $$(INPUTS_$(1)))
	$$(call run_openroad,$(1),handoff_sdc,build/$(1)/12_final.odb,$$@,SIGNOFF_MODE=$(2) VIEW_CORNER=$(3) SPEF=build/$(1)/$(1)_$(3).spef,handoff_sdc_$(2)_$(3))
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call sdc_rules,$(level),$(mode),$(corner))))))

# hand-off views of both levels, listed with their sources and the commit
handoff: $(foreach level,$(LEVELS),$(HANDOFF_$(level)))
	rm -rf build/handoff
	$(foreach level,$(LEVELS),mkdir -p build/handoff/$(level) && cp $(HANDOFF_$(level)) build/handoff/$(level)/ &&) true
	python3 scripts/handoff_manifest.py build/handoff > build/handoff/MANIFEST
	cat build/handoff/MANIFEST

# pin tables and lane port budgets for the integration notes, from a routed run
RUN ?= $(error name the run, as in RUN=s4)
.PHONY: pin-tables lane-budgets
pin-tables: build/hsr_lane/hsr_lane.lef build/manatee_hsr/manatee_hsr.lef
	python3 scripts/pin_table.py --run $(RUN) --out doc/generated $^

lane-budgets: $(FINAL_hsr_lane) $(FINAL_manatee_hsr) $(LANE_VIEWS)
	mkdir -p build/checks
	$(foreach corner,slow fast,RUN=$(RUN) CORNER=$(corner) OUTPUT=doc/generated/lane_budgets_$(corner).rst \
	  sta -no_init -no_splash -exit scripts/lane_budgets.tcl > build/checks/lane_budgets_$(corner).log 2>&1 || status=1;) \
	  tail -n 4 build/checks/lane_budgets_*.log; exit $${status:-0}

# floorplan and scan targets of a placed level; the top is judged legalized
CHECK_hsr_lane := 6_global_place
CHECK_manatee_hsr := 8_detail_place
.SECONDEXPANSION:
check-%: build/%/$$(CHECK_$$*).odb
	LEVEL=$* DATABASE=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# feed points for the drop analysis of both levels, committed with their generator
power-sources: build/manatee_hsr/3_pdn.odb build/hsr_lane/3_pdn.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

# own checks on the final levels, for what sign-off does not measure
NETLISTS_manatee_hsr := build/manatee_hsr/manatee_hsr.v build/hsr_lane/hsr_lane.v
NETLISTS_hsr_lane := build/hsr_lane/hsr_lane.v
FINAL_VIEWS := $(FINAL_hsr_lane) $(FINAL_manatee_hsr)
OWN_CHECKS := check-scan check-four-state check-flat-timing check-clocks check-hold-share check-utilization check-gds-antenna
.PHONY: own-checks $(OWN_CHECKS) signoff-lane signoff-top power-sources

check-scan: $(FINAL_VIEWS)
	$(foreach level,$(LEVELS),python3 scripts/scan_flush/scan_flush.py $(level) $(NETLISTS_$(level)) --work build/checks/scan_$(level) &&) true

# the top's netlists take the same span traffic as its RTL
TRAFFIC_manatee_hsr := --case clip_directed

check-four-state: $(FINAL_VIEWS)
	$(foreach level,$(LEVELS),python3 scripts/four_state/four_state.py $(level) $(NETLISTS_$(level)) $(TRAFFIC_$(level)) --work build/checks/reset_$(level) &&) true
	$(foreach level,$(LEVELS),python3 scripts/four_state/four_state.py $(level) --rtl --work build/checks/reset_rtl_$(level) &&) true

check-flat-timing: $(FINAL_VIEWS)
	mkdir -p build/checks
	$(foreach corner,slow fast,$(foreach mode,func shift,CORNER=$(corner) SIGNOFF_MODE=$(mode) REPORT_DIR=build/checks \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > build/checks/flat_$(mode)_$(corner).log 2>&1 || status=1;)) \
	  tail -n 12 build/checks/flat_*.log; exit $${status:-0}

check-clocks: $(FINAL_VIEWS)
	mkdir -p build/checks
	$(foreach corner,slow fast,CORNER=$(corner) REPORT_DIR=build/checks \
	  sta -no_init -no_splash -exit scripts/clock_figures.tcl > build/checks/clocks_$(corner).log 2>&1 || status=1;) \
	  tail -n 20 build/checks/clocks_*.log; exit $${status:-0}

check-hold-share: $(FINAL_VIEWS)
	$(OPENROAD) -no_init -no_splash -exit scripts/hold_share.tcl

check-utilization: $(FINAL_VIEWS)
	$(OPENROAD) -no_init -no_splash -exit scripts/utilization.tcl

# antennas on the final GDS of each level, macros' own layout included
check-gds-antenna: $(FINAL_VIEWS)
	mkdir -p build/checks
	$(foreach level,$(LEVELS),python3 scripts/gds_antenna/gds_antenna.py build/$(level)/$(level).gds --top $(level) \
	  --tech-lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef --threads $(THREADS) \
	  --json build/checks/gds_antenna_$(level).json --report build/checks/gds_antenna_$(level).txt \
	  > build/checks/gds_antenna_$(level).log 2>&1; code=$$?; \
	  if [ $$code = 1 ]; then ODB=build/$(level)/12_final.odb JSON=build/checks/gds_antenna_$(level).json \
	  OUTPUT=build/checks/gds_antenna_$(level).named $(OPENROAD) -no_init -no_splash -exit \
	  scripts/gds_antenna/name_violations.tcl >> build/checks/gds_antenna_$(level).log 2>&1 || code=2; \
	  head -n 20 build/checks/gds_antenna_$(level).named; fi; \
	  tail -n 3 build/checks/gds_antenna_$(level).log; [ $$code = 0 ] || status=1;) exit $${status:-0}

# the levels are built by this make before the checks' own make starts, so
# that under -j the two never build one target side by side
own-checks: $(FINAL_VIEWS)
	$(MAKE) -k $(OWN_CHECKS)

# sign-off of the lane, then of the top that holds it; SIGNOFF_ARGS=--record
# renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-lane: $(FINAL_hsr_lane)
	signoff run signoff/hsr_lane.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/hsr_lane

# signoff runs the lane first; a miss of the lane's does not keep the top
# from its own run
signoff-top: $(FINAL_manatee_hsr)
	signoff run signoff/manatee_hsr.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/manatee_hsr

# every level from the sources to GDS, both sign-off runs and the own checks
signoff:
	$(MAKE) -k signoff-lane signoff-top own-checks

clean:
	rm -rf build/hsr_lane build/manatee_hsr build/kit build/hash
