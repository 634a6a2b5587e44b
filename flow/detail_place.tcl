source [file dirname [info script]]/common.tcl

load_stage scan_stitch
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a buffer between every switching port and its logic
buffer_ports

# electrical repair, then a first pass on setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring

# legality
if {[catch {check_placement -verbose -report_file_name [report_file detail_place.rpt]} message]} {
    fail "placement: $message"
}

save_stage detail_place
write_def $::env(RESULTS)/detail_place.def
