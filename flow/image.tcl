read_db $::env(INPUT)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
save_image -area $area -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}] $::env(OUTPUT)
exit
