# floorplan
export CORE_UTILIZATION := 52
export CORE_ASPECT := 1.6
export CORE_MARGIN := 1.08
export FIELD_OFFSET := 4.0
# a 15.3 um pin channel leaves rows of just over 14 um inside the halos, the
# narrowest that still get taps
export PIN_CHANNEL := 15.3
export MACRO_HALO_X := 0.54
export MACRO_HALO_Y := 1.08
export ROW_MIN_WIDTH := 14.0

# pins
export PIN_PITCH := 0.192

# taps
export TAP_DISTANCE := 25

# routing layers
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# placement
export PLACE_DENSITY := 0.62
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFHQN* SDFL*

# scan
export SCAN_CHAINS := 8
export LOCKUP_CELL := DLLx1_ASAP7_75t_R
