source [file dirname [info script]]/common.tcl

load_stage global_route
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set horizontal {}
set vertical {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal $layer
    } else {
        lappend vertical $layer
    }
}

# use and capacity in tiles of a few gcells, each direction apart
set tile $::env(CONGESTION_TILE)
set columns [expr {([llength $xs] - 1 + $tile - 1) / $tile}]
set rows [expr {([llength $ys] - 1 + $tile - 1) / $tile}]
set out [open [report_file global_route_congestion.csv] w]
puts $out "kind,x0,y0,x1,y1,horizontal_use,horizontal_capacity,vertical_use,vertical_capacity"
set tiles {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set sums {0 0 0 0}
        for {set i [expr {$column * $tile}]} {$i < min(($column + 1) * $tile, [llength $xs] - 1)} {incr i} {
            for {set j [expr {$row * $tile}]} {$j < min(($row + 1) * $tile, [llength $ys] - 1)} {incr j} {
                foreach layer $horizontal {
                    lset sums 0 [expr {[lindex $sums 0] + [$grid getUsage $layer $i $j]}]
                    lset sums 1 [expr {[lindex $sums 1] + [$grid getCapacity $layer $i $j]}]
                }
                foreach layer $vertical {
                    lset sums 2 [expr {[lindex $sums 2] + [$grid getUsage $layer $i $j]}]
                    lset sums 3 [expr {[lindex $sums 3] + [$grid getCapacity $layer $i $j]}]
                }
            }
        }
        set x0 [lindex $xs [expr {$column * $tile}]]
        set y0 [lindex $ys [expr {$row * $tile}]]
        set x1 [lindex $xs [expr {min(($column + 1) * $tile, [llength $xs] - 1)}]]
        set y1 [lindex $ys [expr {min(($row + 1) * $tile, [llength $ys] - 1)}]]
        puts $out [format "tile,%.3f,%.3f,%.3f,%.3f,%g,%g,%g,%g" [um $x0] [um $y0] [um $x1] [um $y1] {*}$sums]
        lassign $sums h_use h_cap v_use v_cap
        set share [expr {max($h_cap > 0 ? $h_use / $h_cap : 0, $v_cap > 0 ? $v_use / $v_cap : 0)}]
        lappend tiles [list $share $x0 $y0 $x1 $y1 $h_use $h_cap $v_use $v_cap]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [format "macro,%.3f,%.3f,%.3f,%.3f,,,," [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
close $out

# Over the macros M2 to M4 are blocked, so M6 is the one horizontal layer there. Its use
# is given apart for the north macro row under the span of the coefficient pins.
set pin_lx [$die xMax]
set pin_ux [$die xMin]
foreach bterm [$block getBTerms] {
    if {[string match coef_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_lx [expr {min($pin_lx, [$box xMin])}]
        set pin_ux [expr {max($pin_ux, [$box xMax])}]
    }
}
set north_low [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > [$die yMax] / 2} {
        set north_low [expr {min($north_low, [[$inst getBBox] yMin])}]
    }
}
set m6 [[ord::get_db_tech] findLayer M6]
set use 0
set capacity 0
set fullest 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    if {[lindex $xs [expr {$i + 1}]] <= $pin_lx || [lindex $xs $i] >= $pin_ux} continue
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        if {[lindex $ys $j] < $north_low} continue
        set cell_use [$grid getUsage $m6 $i $j]
        set cell_capacity [$grid getCapacity $m6 $i $j]
        set use [expr {$use + $cell_use}]
        set capacity [expr {$capacity + $cell_capacity}]
        if {$cell_capacity > 0} {
            set fullest [expr {max($fullest, double($cell_use) / $cell_capacity)}]
        }
    }
}
set line [format "M6 over the north row under the coefficient pins (x %.1f to %.1f um): %.0f%% of %.0f tracks used, fullest gcell %.0f%%" \
    [um $pin_lx] [um $pin_ux] [expr {100.0 * $use / $capacity}] $capacity [expr {100 * $fullest}]]

# The unit of a net is the first module named by its driver or, for a cell of the top
# level, by its loads. Nets of an input port or of its buffer are port fan-out, and clock
# nets are the tree.
proc unit_of {name} {
    if {![string match u_* $name]} {
        return ""
    }
    regsub {\\?\[.*$} [lindex [split $name .] 0] {} unit
    return $unit
}

proc net_unit {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    if {[llength [$net getBTerms]]} {
        return port
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        if {[string match BUF* [[$driver getMaster] getName]]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
                    return port
                }
            }
        }
        set unit [unit_of [$driver getName]]
        if {$unit ne ""} {
            return $unit
        }
    }
    foreach inst $loads {
        set unit [unit_of [$inst getName]]
        if {$unit ne ""} {
            return $unit
        }
    }
    return top
}

# the fullest tiles, and the units whose guides cross them
set report [open [report_file global_route_congestion.rpt] w]
puts $report $line
puts $line
set fullest [lrange [lsort -real -decreasing -index 0 $tiles] 0 $::env(CONGESTION_TILES)-1]
foreach entry $fullest {
    lassign $entry share x0 y0 x1 y1 h_use h_cap v_use v_cap
    set units {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                dict incr units [net_unit $net]
                break
            }
        }
    }
    set line [format "tile %.2f %.2f %.2f %.2f um: %.0f%% (horizontal %.0f of %.0f, vertical %.0f of %.0f tracks), nets by unit:" \
        [um $x0] [um $y0] [um $x1] [um $y1] [expr {100 * $share}] $h_use $h_cap $v_use $v_cap]
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
        append line " $unit $count,"
    }
    puts $report [string trimright $line ,]
    puts [string trimright $line ,]
}
close $report
