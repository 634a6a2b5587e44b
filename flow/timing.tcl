source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
load_stage $stage
read_constraints [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
estimate_parasitics -placement

# names that check_setup lists under its warnings
proc listed {file} {
    set channel [open $file]
    set names [lmap line [split [read $channel] "\n"] {
        expr {[string match "  *" $line] ? [string trim $line] : [continue]}
    }]
    close $channel
    return $names
}

# clocks and loops, in each mode on its own
set setup_report [report_file ${stage}_${mode}.check]
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set problems [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

# endpoints and inputs, in either mode
# Each mode cuts some ports (scan ports in func, functional ports in shift), so an
# endpoint or input only has to be timed in one of them: the func run lists what it
# leaves untimed, and the shift run fails on what it leaves untimed too. An
# asynchronous input has no input delay but is bounded by set_max_delay, so an input
# counts as timed where some timed path starts from it.
set endpoints_report [report_file ${stage}_${mode}.endpoints]
check_setup -verbose -unconstrained_endpoints > $endpoints_report
set untimed [listed $endpoints_report]
set inputs_report [report_file ${stage}_${mode}.inputs]
check_setup -verbose -no_input_delay > $inputs_report
foreach name [listed $inputs_report] {
    set port [get_ports -quiet $name]
    if {[llength $port] && ![llength [find_timing_paths -from $port -path_delay max]]} {
        lappend untimed $name
    }
}
set untimed_list [report_file ${stage}_untimed.txt]
if {$mode eq "func"} {
    set channel [open $untimed_list w]
    puts -nonewline $channel [join $untimed "\n"]
    close $channel
} else {
    set channel [open $untimed_list]
    foreach name [split [read $channel] "\n"] {
        if {$name in $untimed} {
            lappend problems "$name is timed in no mode"
        }
    }
    close $channel
}

# slow corner, ideal clocks before the tree
set report [report_file ${stage}_${mode}.timing]
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {[llength $problems]} {
    puts [join $problems "\n"]
    fail "$mode constraints leave gaps, see $setup_report"
}
