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

# Antennas. The smallest gate in the kit's LEF is 0.126 um2, and a driver's
# or one diode's diffusion (0.02 to 0.43 um2) raises the kit's bound on a
# partial net's side area over its gate area to 2,609 to 2,774. On met3 and
# met4, 0.8 um thick, that bounds a run into one such gate at 205 to 218 um.
# Repair buffers any wire longer than 200 um from driver to load, so that a
# gate's partial net is brought under the bound by its driver or by one
# diode beside the gate; a route's detours beyond that are left to the
# antenna repairs. On run s13's route, 665 of 25,269 signal nets spanned
# more than 200 um.
set max_wire_length 200
