source [file dirname [info script]]/common.tcl

load_stage spares
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The test controls are constant under each mode's case analysis, and the buffering
# and electrical repair pass over constant nets, which left test_mode's fanout over
# the slew limit. They are repaired with the case analysis lifted, then it is set
# again for the timing repair.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls

# a buffer between every switching port and its logic, and the north port buffers
# placed before global placement free again
buffer_ports
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match north_buffer_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
    }
}

# electrical repair, then a first pass on setup
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls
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
