# Last repairs after the ECO (flow/eco_fix.tcl). A clock buffer whose
# registers see more slew than this at the typical corner splits them
# with a copy of itself (ns; sign-off allows 0.15).
set eco_fix_clock_sink_slew_limit 0.145
# a gate pin over the antenna ratio takes a diode in the gap nearest to any
# pin of its net, at most this far from it (um)
set eco_fix_diode_reach 200
# rounds of repair and route; the last one must change nothing
set eco_fix_rounds 3
