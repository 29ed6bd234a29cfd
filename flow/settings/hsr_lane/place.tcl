# the lane routes on met1 to met4 only
set signal_layers met1-met4
set clock_layers met3-met4
# The placer sees the full routing capacity. With the router's reduced
# capacities its routability mode inflated the cells by 29% and packed the
# rest to a density of 0.83, which overflowed the south-west corner.
set layer_adjustments {}

set place_density 0.60
set place_args {-timing_driven -routability_driven}

# placement parasitics read about 1.4 ns kinder than a trial global route
set setup_margin 1.0

