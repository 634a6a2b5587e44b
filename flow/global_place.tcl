source [file dirname [info script]]/common.tcl

load_stage grid
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage global_place
