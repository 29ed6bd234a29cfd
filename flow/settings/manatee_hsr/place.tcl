# over the lanes only met5 is free, which the lane abstracts enforce
set signal_layers met1-met5
set clock_layers met3-met5
set layer_adjustments {met1 0.4 met2 0.3 met3 0.2 met4 0.2 met5 0.2}

set place_density 0.55
set place_args {-timing_driven -routability_driven}

set setup_margin 1.0
