source $::env(FLOW_SCRIPTS)/common.tcl

load_stage functional

# the gaps that the patch left get fill, as every gap of the start has
filler_placement $::env(FILL_CELLS)
global_connect

if {[catch {check_placement -verbose -report_file_name [report_file fill_placement.rpt]} message]} {
    fail "placement: $message"
}

save_stage fill
