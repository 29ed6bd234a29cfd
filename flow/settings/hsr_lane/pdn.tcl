# met1 rails and met4 straps, the straps being the lane's supply pins
set pin_layers {met4}

# the straps stand a quarter pitch either side of the centre, so that the
# clock pin at the centre lies midway between a VSS and a VDD strap
set core [[ord::get_db_block] getCoreArea]
set strap_pitch 27.14
set strap_offset [expr {fmod(375.0 - [$core xMin] / 1000.0 - $strap_pitch / 4.0, $strap_pitch)}]
set straps [list [list met4 1.6 $strap_pitch $strap_offset]]
set connections {{met1 met4}}
set macro_grids {}
