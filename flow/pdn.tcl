source flow/load.tcl
source flow/settings/$level/pdn.tcl

# supplies
source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layers
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
foreach strap $straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach pair $connections {
  add_pdn_connect -grid core -layers $pair
}

# macros joined from above
foreach grid $macro_grids {
  lassign $grid name cells halo layers
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo -grid_over_boundary
  add_pdn_connect -grid $name -layers $layers
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
