source [file dirname [info script]]/common.tcl

load_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# driver of a net, as an instance terminal, or NULL for a port
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock port that reaches a clock pin, through buffers and clock gates
set roots {}
proc clock_root {net} {
    global roots
    set start $net
    if {[dict exists $roots $start]} {
        return [dict get $roots $start]
    }
    set root ""
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set root [[lindex $ports 0] getName]
            break
        }
        set source [driver $net]
        if {$source eq "NULL"} break
        set inst [$source getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    dict set roots $start $root
    return $root
}

# the flop that launches a net, looking back through buffers and inverters
proc launching_flop {net} {
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq "NULL"} {
            return ""
        }
        set inst [$source getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# scan flops with their place and clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set root [clock_root $clock]
    if {$root eq ""} {
        fail "the clock of [$inst getName] comes from no port"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y $root]
}
set total [llength $flops]
if {$total < $chains} {
    fail "$total scan flops for $chains chains"
}

# A flop whose data comes straight from a flop of the other clock is the first stage
# of a synchronizer. A chain must not end on one, because its capture is untimed.
proc first_stage {flop} {
    lassign $flop inst x y root
    set source [launching_flop [[$inst findITerm D] getNet]]
    if {$source eq ""} {
        return 0
    }
    return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $root}]
}

# Cut the field into vertical strips of equal flop count, one chain each, and run
# each strip up and down in bands. Sizes differ by one flop at most.
set band [expr {10.0 * [$block getDbUnitsPerMicron]}]
set flops [lsort -integer -index 1 $flops]
set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $first $last]
    set keyed {}
    foreach flop $strip {
        lassign $flop inst x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set strip [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

    # keep each clock's flops together, the largest clock last
    set counts {}
    foreach flop $strip {
        dict incr counts [lindex $flop 3]
    }
    set domains [lmap {name count} [lsort -integer -index 1 -stride 2 $counts] { set name }]
    set chained {}
    foreach domain $domains {
        lappend chained {*}[lsearch -all -inline -index 3 -exact $strip $domain]
    }

    # move a synchronizer's first stage off the end of the chain
    set tail [expr {[llength $chained] - 1}]
    set swap $tail
    while {$swap > 0 && [first_stage [lindex $chained $swap]]} {
        incr swap -1
    }
    if {$swap != $tail} {
        set moved [lindex $chained $swap]
        set chained [lreplace $chained $swap $swap]
        lappend chained $moved
    }
    lappend ordered $chained
}

# connect a terminal to a net, first taking it off its old one
proc rewire {term net} {
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# stitch
# A lockup latch, open while the launching clock is low, sits where a chain passes
# from one clock tree to the other, so that the skew between the trees can't break
# the shift.
set lockup [$db findMaster $::env(LOCKUP_CELL)]
set record [open $::env(RESULTS)/scan_chains.txt w]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set previous ""
    foreach flop [lindex $ordered $chain] {
        lassign $flop inst x y root
        if {$previous ne "" && [lindex $previous 3] ne $root} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
            set net [output_net $latch Q]
            $latch setLocation [lindex $previous 1] [lindex $previous 2]
            $latch setPlacementStatus PLACED
            incr latches
        }
        rewire [$inst findITerm SI] $net
        set net [output_net $inst QN]
        set previous $flop
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
        fail "port scan_out\[$chain\] is missing"
    }
    set old [$scan_out getNet]
    rewire $scan_out $net

    # drop a tie cell that drove only the unstitched output
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lsearch -all -inline -not -exact [lmap iterm [$old getITerms] { $iterm isOutputSignal }] 1]
        if {![llength $loads]} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }

    set members [lindex $ordered $chain]
    puts $record [format "chain %d length %d clocks %s first %s last %s" $chain [llength $members] \
        [join [lsort -unique [lmap flop $members { lindex $flop 3 }]] ,] \
        [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $record
puts "stitched $total flops into $chains chains with $latches lockup latches"

save_stage scan_stitch
write_def $::env(RESULTS)/scan_stitch.def
