# Last repair of the routed top (flow/clock_split.tcl). A clock buffer
# whose loads see more slew than this at the slow corner shares them with
# a copy of itself (ns; the ECO's own slew target, sign-off allows 1.5).
set clock_split_slew_limit 1.35
# rounds of split, route and ECO; the last one must change nothing
set clock_split_rounds 2
