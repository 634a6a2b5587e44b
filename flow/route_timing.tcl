source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

# One corner a session: with several loaded, the reports mix their clock latencies.
set corner $::env(CORNER)
set mode $::env(MODE)
load_stage final [list $corner]
set ::clock_tree_built 1

# The port budgets name the register nearest the mean clock arrival, so the parasitics go
# in before the constraints, and again after them for the port loads.
read_spef $::env(RESULTS)/final.spef
read_constraints [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
read_spef $::env(RESULTS)/final.spef

set name route_${mode}_${corner}
set report [open [report_file $name.timing] w]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> [report_file $name.timing]
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> [report_file $name.timing]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [report_file $name.timing]
puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

if {$mode eq "func"} {
    clock_report $name [list $corner]
}
