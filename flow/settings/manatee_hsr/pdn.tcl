# met4 straps in the spine regions and met5 straps across the whole die, fed at their ends
set pin_layers {met5}
set straps {
  {met4 1.6 27.14 13.57}
  {met5 3.2 54.4 27.2}
}
set connections {{met1 met4} {met4 met5}}

# the met5 straps drop onto the lanes' met4 straps and the sram rings
set macro_grids [list \
  [list lanes hsr_lane {0 0 0 0} {met4 met5}] \
  [list srams $sram_name {5 5 5 5} {met4 met5}]]
