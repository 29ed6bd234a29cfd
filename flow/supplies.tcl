add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(vccd1|VDD)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(vssd1|VSS)$} -ground
global_connect
