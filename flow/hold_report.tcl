source [file dirname [info script]]/common.tcl

load_stage final
set block [ord::get_db_block]

# regions of the floorplan, from the macros' places
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_low [$core yMax]
set south_high [$core yMin]
set field_ux [$core xMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set field_ux [expr {max($field_ux, [$box xMax])}]
    if {[$box yMin] > $middle} {
        set north_low [expr {min($north_low, [$box yMin])}]
    } else {
        set south_high [expr {max($south_high, [$box yMax])}]
    }
}

proc region {x y} {
    upvar field_ux field_ux north_low north_low south_high south_high
    if {$x > $field_ux} {
        return "east region"
    }
    if {$y >= $north_low} {
        return "north macro row"
    }
    if {$y <= $south_high} {
        return "south macro row"
    }
    return "central channel"
}

# The end that a hold buffer serves is the first pin past the chain of hold buffers
# that it stands in: a scan input, an SRAM pin, an output port or another logic pin.
proc served {inst} {
    set seen {}
    while {1} {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
            return "unconnected"
        }
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
            return "output port"
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set load [$iterm getInst]
            if {[string match hold* [$load getName]] && $load ni $seen} {
                set next $load
                continue
            }
            if {[[$load getMaster] isBlock]} {
                return "sram pin"
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return "scan input"
            }
            return "logic"
        }
        if {$next eq ""} {
            return "unconnected"
        }
        lappend seen $inst
        set inst $next
    }
}

set counts {}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict incr counts "[region $x $y]|[served $inst]"
    incr total
}
set report [open [report_file hold_buffers.rpt] w]
puts $report [format "%-18s %-12s %7s" region serves cells]
foreach key [lsort [dict keys $counts]] {
    lassign [split $key |] where what
    puts $report [format "%-18s %-12s %7d" $where $what [dict get $counts $key]]
}
puts $report [format "%-31s %7d" total $total]
close $report
puts "hold buffers: $total"
puts [format "hold buffers: %s, %d, limit %d" [expr {$total <= $::env(HOLD_BUFFERS_MAX) ? "PASS" : "FAIL"}] \
    $total $::env(HOLD_BUFFERS_MAX)]
