# parasitics of the typical corner, with the nominal rules, as sign-off
# extracts them for its clock figures; a session of its own, which writes
# no database (flow/extract.tcl)
source flow/load.tcl
use_kit_cut_resistances
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $rules
write_spef $::env(OUTPUT)
