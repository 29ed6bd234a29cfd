# the lane routes on met1 to met4 only
set signal_layers met1-met4
set clock_layers met3-met4
set layer_adjustments {met1 0.4 met2 0.3 met3 0.2 met4 0.2}

set place_density 0.60
set place_args {-timing_driven -routability_driven}

# placement parasitics read about 1.4 ns kinder than a trial global route
set setup_margin 1.0
