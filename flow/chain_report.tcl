source [file dirname [info script]]/common.tcl

# worst setup paths of the reciprocal-and-multiply chain and of the replay path, at the
# slow corner in functional mode, on the extracted layout
load_stage final [list slow]
set ::clock_tree_built 1
read_spef $::env(RESULTS)/final.spef
read_constraints $::env(SDC_FUNC)
read_spef $::env(RESULTS)/final.spef

proc registers {pattern} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[regexp {^S?DFF?H} [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        fail "no register matches $pattern"
    }
    return $found
}

set array [registers {u_datapath.g_recip*}]
set multipliers [registers {u_datapath.g_multiply*}]
set replay [registers {u_datapath.u_replay.*}]

set report [open [report_file chain_paths.rpt] w]
foreach {label from to} [list \
    "inside the reciprocal array" $array $array \
    "reciprocal array into the multipliers" $array $multipliers \
    "face comparison into the replay stage" any $replay \
    "replay stage into the reciprocal array" $replay $array] {
    set options [list -to $to]
    if {$from ne "any"} {
        lappend options -from $from
    }
    set path [find_timing_paths {*}$options -path_delay max -group_path_count 1]
    if {![llength $path]} {
        fail "no path $label"
    }
    set slack [expr {[get_property [lindex $path 0] slack]}]
    set line [format "chain %-40s worst setup slack %7.1f ps, %s to %s" "$label:" $slack \
        [get_full_name [get_property [lindex $path 0] startpoint]] [get_full_name [get_property [lindex $path 0] endpoint]]]
    puts $line
    puts $report $line
}
close $report
report_checks -from $array -to [concat $array $multipliers] -path_delay max -group_path_count 1 -digits 1 \
    >> [report_file chain_paths.rpt]
