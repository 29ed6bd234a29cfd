# The lanes sign off with inputs that change no earlier than the budget
# after their mean register clock arrival, but the hold check of a lane
# view asks only for what the lane's own paths need behind each pin. In
# run s9 the spine's boundary registers, clocked up to 0.2 ns before the
# lanes' mean at the fast corner, changed 77 to 142 of 170 inputs a lane
# earlier than the budget (down to -0.057 ns against 0.3), while the top's
# hold passed. Each input whose check asks for less than the budget gets a
# minimum delay that asks for the budget, so that the hold repair below
# delays it. The requirement counts from the lane's clock pin, with the
# clock uncertainty and the view's hold time added, so the delay is the
# lane's mean arrival plus the budget less both.

# the lane's mean register arrival behind its clock pin, at the fast corner
set lane_text [exec env LANE_ALONE=1 RUN=eco CORNER=fast sta -no_init -no_splash -exit scripts/lane_budgets.tcl]
if {![regexp {lane: mean register arrival (\S+) ns} $lane_text -> lane_mean]} {
  error "lane_hold: no mean arrival from the lane's session: $lane_text"
}

set lane_inputs 0
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hsr_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {$name eq "clk"} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    set end [lindex [find_timing_paths -path_delay min -to $pin -scenes fast] 0]
    if {$end eq "" || ![$end is_check]} {
      continue
    }
    incr lane_inputs
    set margin [sta::time_sta_ui [$end margin]]
    set uncertainty [expr {[sta::time_sta_ui [$end data_required_time]] \
      - [sta::time_sta_ui [$end target_clk_delay]] - $margin}]
    set delay [expr {$lane_mean + $eco_lane_input_min - $uncertainty - $margin}]
    if {$delay > 0} {
      lappend held $pin $delay
    }
  }
}

# all at once, since each new exception sends the next path search back
# through the whole design
foreach {pin delay} $held {
  set_min_delay $delay -to $pin
}
set constrained [expr {[llength $held] / 2}]
puts [format "lane_hold: lane mean %.3f ns at the fast corner, %d of %d lane inputs held to %.2f ns after it" \
  $lane_mean $constrained $lane_inputs $eco_lane_input_min]
if {!$lane_inputs} {
  error "lane_hold: no lane input with a hold check"
}
