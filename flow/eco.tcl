source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/eco_route.tcl

# One mode and one corner a session, as sign-off times them. The port budgets name the
# register nearest the mean clock arrival, which with several corners loaded is chosen
# over all of them, and with both modes loaded the shift mode's case analysis no longer
# stops the sram clocks. Either put paths 5 to 25 ps off sign-off's reading.
set stage $::env(ECO_STAGE)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set check $::env(ECO_CHECK)
load_stage $::env(ECO_FROM) [list $corner]
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# the parasitics go in before the constraints, since the budgets' register depends on them
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_constraints [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
slack_report ${stage}_before

# Slew and load on the extracted routes first, since the repairs before routing judged
# wires by estimates. Then slack beyond the setup margin goes to cells of a higher
# threshold voltage or a smaller size of the same footprint, which the routes still fit.
if {$check eq "power"} {
    set before [eco_snapshot]
    global_route -start_incremental
    # The test controls' trees are constant under case analysis, so the repairs before
    # routing could shrink them for area: they are repaired with it lifted.
    set test_controls [get_ports {test_mode scan_en}]
    unset_case_analysis $test_controls
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    set_case_analysis 0 $test_controls
    detailed_placement
    repair_timing -recover_power $::env(POWER_RECOVERY) -match_cell_footprint \
        -setup_margin $::env(ECO_SETUP_MARGIN)
    set added [eco_route $before $stage]
    puts "$stage: $::eco_swapped cells swapped in place for another threshold voltage"
    save_stage $stage
    eco_cell_report $stage $added
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    slack_report ${stage}_after
    exit
}

set side [dict get {hold min setup max} $check]
set margin [dict get [list hold $::env(ECO_HOLD_MARGIN) setup $::env(ECO_SETUP_MARGIN)] $check]
if {[worst_slack -$side] >= $margin} {
    puts "$stage: $check in $mode at the $corner corner has $margin ps in hand, nothing to repair"
    save_stage $stage
    exit
}
puts "$stage: repairing $check in $mode at the $corner corner to $margin ps"

set before [eco_snapshot]
global_route -start_incremental
repair_timing -$check -${check}_margin $margin
detailed_placement
set added [eco_route $before $stage]
save_stage $stage
eco_cell_report $stage $added

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
slack_report ${stage}_after
