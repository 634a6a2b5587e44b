source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage cts {slow fast}
set ::clock_tree_built 1
read_modes
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)

# global route, which stops on overflow
global_route -verbose -congestion_report_file [report_file global_route_congestion.rpt]

# repair on the routes, then route the changes again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file [report_file global_route_congestion.rpt]

if {[catch {check_placement -verbose -report_file_name [report_file global_route_placement.rpt]} message]} {
    fail "placement: $message"
}

# reports
estimate_parasitics -global_routing
slack_report global_route
vt_report global_route

save_stage global_route
