source [file dirname [info script]]/common.tcl

# scan_en under the shift constraints, with its case analysis lifted, so that it is timed
# like the other inputs of the tester: from the mean clock arrival, anywhere in the half
# period before or after the scan clock's edge. One corner a session.
set corner $::env(CORNER)
load_stage final [list $corner]
set ::clock_tree_built 1
read_spef $::env(RESULTS)/final.spef
# sourced at the top level, so that the budgets' reference stays in $outside
source $::env(SDC_SHIFT)
read_spef $::env(RESULTS)/final.spef

set port [get_ports scan_en]
unset_case_analysis $port
set_input_delay -max 5000 {*}$outside $port
set_input_delay -min 0 {*}$outside $port

# the test enables of the clock gates and the scan flops
set gates {}
set flops {}
foreach pin [get_pins -hierarchical */SE] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        lappend gates $pin
    } elseif {[string match SDF* $master]} {
        lappend flops $pin
    }
}
if {![llength $gates] || ![llength $flops]} {
    fail "no clock gate or scan flop test enable found"
}

# delay from the port to every pin that it reaches, clock gates and scan flops apart
proc delay_range {port pins} {
    set early [tcl::mathfunc::min [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]
    set late [tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]
    set low ""
    set high ""
    foreach pin $pins {
        set first [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
        set last [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
        if {$low eq "" || $first - $early < $low} { set low [expr {$first - $early}] }
        if {$high eq "" || $last - $late > $high} { set high [expr {$last - $late}] }
    }
    return [list $low $high]
}

set name scan_en_$corner
set report [open [report_file $name.timing] w]
foreach {kind pins} [list gates $gates flops $flops] {
    lassign [delay_range $port $pins] low high
    set line [format "scan_en %s %s: %d test enables, %.1f to %.1f ps from the port" $corner $kind [llength $pins] $low $high]
    puts $line
    puts $report $line
}
set setup [get_property [lindex [find_timing_paths -from $port -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -from $port -path_delay min] 0] slack]
set line [format "scan_en %s: worst setup slack %.1f ps, worst hold slack %.1f ps from scan_en with the shift budgets" $corner $setup $hold]
puts $line
puts $report $line
close $report
report_checks -from $port -path_delay max -fields {slew cap fanout} -digits 1 >> [report_file $name.timing]
report_checks -from $port -path_delay min -fields {slew cap fanout} -digits 1 >> [report_file $name.timing]
