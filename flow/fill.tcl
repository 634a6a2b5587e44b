source [file dirname [info script]]/common.tcl

load_stage eco_setup

# Every gap of every row gets a filler, so that no n-well is left without its tap.
# Decap cells are left out, since they can break spacing to the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect

if {[catch {check_placement -verbose -report_file_name [report_file fill_placement.rpt]} message]} {
    fail "placement: $message"
}

save_stage fill
