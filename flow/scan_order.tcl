# Sourced by the clock tree stage once the tree is built and timed. Each chain keeps
# its flops, and within each clock domain they are put in order again so that a shift
# passes from flop to flop on one leaf net of the tree, where skew can't break hold.
# From leaf to leaf it goes to the nearest leaf whose clock arrives no later than
# SCAN_LEAF_STEP after the current one, and only where none is left to a later one.
# Where it changes leaf, a lockup latch takes the step unless the new leaf's clock
# arrives SCAN_LOCKUP_MARGIN ahead.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set leaf_step $::env(SCAN_LEAF_STEP)
set lockup_margin $::env(SCAN_LOCKUP_MARGIN)
set lockup [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
set lockups 0

# the scan loads of a net, looking through the repair's buffers and inverter pairs
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
            lappend loads $inst
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $loads
}

# the ports that a net reaches, looking through buffers and inverter pairs
proc reached_ports {net} {
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend ports {*}[reached_ports [$output getNet]]
                }
            }
        }
    }
    return $ports
}

proc scan_output {inst} {
    set pin [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

proc leaf_arrival {inst} {
    return [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# chains as stitched, from each scan input to its scan output
set lengths {}
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] > 1} {
            fail "chain $chain branches after [llength $members] elements"
        }
        if {![llength $loads]} break
        set inst [lindex $loads 0]
        lappend members $inst
        set net [scan_output $inst]
    }
    if {"scan_out\[$chain\]" ni [reached_ports $net]} {
        fail "chain $chain does not reach scan_out\[$chain\] after [llength $members] elements, the last [[lindex $members end] getName]"
    }
    lappend order $members
}

# new order, domain by domain, keeping each chain's domains and lockup latches
set rewired 0
set leaf_changes 0
set late_steps 0
set scan_in_places {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    set position [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set position [list [expr {([$position xMin] + [$position xMax]) / 2}] [expr {([$position yMin] + [$position yMax]) / 2}]]

    # runs of flops between lockup latches
    set runs {}
    set run {}
    foreach inst $members {
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend runs $run $inst
            set run {}
        } else {
            lappend run $inst
        }
    }
    lappend runs $run

    set ordered {}
    foreach part $runs {
        if {[llength $part] == 1 && [string match scan_lockup_* [$part getName]]} {
            lappend ordered $part
            continue
        }
        # A chain must not end on a synchronizer's first stage, nor may one drive the
        # lockup latch after the run, so the run's last flop stays last unless it is a
        # first stage, when the nearest flop that is not takes its place.
        set last [lindex $part end]
        if {[string match *first_stage* [$last getName]]} {
            set replacement ""
            foreach inst [lrange $part 0 end-1] {
                if {[string match *first_stage* [$inst getName]]} continue
                set length [distance [$last getLocation] [$inst getLocation]]
                if {$replacement eq "" || $length < [lindex $replacement 1]} {
                    set replacement [list $inst $length]
                }
            }
            if {$replacement eq ""} {
                fail "chain $chain has a run of first stages alone"
            }
            set last [lindex $replacement 0]
        }
        set part [lsearch -all -inline -not -exact $part $last]

        # leaf groups with their flops' places and the leaf's arrival
        set groups {}
        foreach inst $part {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend groups $leaf $inst
        }
        set arrival {}
        dict for {leaf insts} $groups {
            dict set arrival $leaf [leaf_arrival [lindex $insts 0]]
        }

        set current_arrival ""
        while {[dict size $groups]} {
            # nearest leaf that arrives no later than the step allows, else the nearest
            set best ""
            set best_safe ""
            foreach leaf [dict keys $groups] {
                set near ""
                foreach inst [dict get $groups $leaf] {
                    set length [distance $position [$inst getLocation]]
                    if {$near eq "" || $length < $near} {
                        set near $length
                    }
                }
                if {$best eq "" || $near < [lindex $best 1]} {
                    set best [list $leaf $near]
                }
                set safe [expr {$current_arrival eq "" || [dict get $arrival $leaf] <= $current_arrival + $leaf_step}]
                if {$safe && ($best_safe eq "" || $near < [lindex $best_safe 1])} {
                    set best_safe [list $leaf $near]
                }
            }
            if {$best_safe ne ""} {
                set leaf [lindex $best_safe 0]
            } else {
                set leaf [lindex $best 0]
                incr late_steps
            }
            if {$current_arrival ne ""} {
                incr leaf_changes
            }
            set current_arrival [dict get $arrival $leaf]

            # within the leaf, nearest flop next
            set left [dict get $groups $leaf]
            dict unset groups $leaf
            while {[llength $left]} {
                set pick 0
                set pick_length ""
                for {set index 0} {$index < [llength $left]} {incr index} {
                    set length [distance $position [[lindex $left $index] getLocation]]
                    if {$pick_length eq "" || $length < $pick_length} {
                        set pick $index
                        set pick_length $length
                    }
                }
                set inst [lindex $left $pick]
                set left [lreplace $left $pick $pick]
                lappend ordered $inst
                set position [$inst getLocation]
            }
        }
        lappend ordered $last
        set position [$last getLocation]
    }
    if {[llength $ordered] != [llength $members]} {
        fail "chain $chain lost elements in the new order"
    }

    # A lockup latch goes between two flops of different leaves unless the second
    # leaf's clock arrives well ahead of the first's, since the skew between two
    # branches of the tree and the derates on them would otherwise need hold cells.
    set latched {}
    set previous ""
    foreach inst $ordered {
        if {$previous ne "" && ![string match scan_lockup_* [$inst getName]] && ![string match scan_lockup_* [$previous getName]]} {
            set from [[$previous findITerm CLK] getNet]
            set to [[$inst findITerm CLK] getNet]
            # a synchronizer's first stage must drive its second stage and nothing else
            set first_stage [string match *first_stage* [$previous getName]]
            if {$from ne $to && !$first_stage && [leaf_arrival $inst] > [leaf_arrival $previous] - $lockup_margin} {
                set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_[incr lockups]"]
                [$latch findITerm CLK] connect $from
                lappend latched $latch
            }
        }
        lappend latched $inst
        set previous $inst
    }
    set ordered $latched

    # connect each scan input to the output of the element before it, the first to what
    # drove the old first, which is the scan input's port buffer
    set first [lindex $members 0]
    set net [[$first findITerm [expr {[string match scan_lockup_* [$first getName]] ? "D" : "SI"}]] getNet]
    set previous ""
    foreach inst $ordered {
        set term [expr {[string match scan_lockup_* [$inst getName]] ? [$inst findITerm D] : [$inst findITerm SI]}]
        if {[$term getNet] ne $net} {
            if {[$term getNet] ne "NULL"} {
                $term disconnect
            }
            $term connect $net
            incr rewired
        }
        if {[string match scan_lockup_* [$inst getName]]} {
            # the latch opens on the clock of the flop before it, and sits beside it
            set clock [[$previous findITerm CLK] getNet]
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $clock
            $inst setLocation {*}[$previous getLocation]
            $inst setPlacementStatus PLACED
        }
        set net [scan_output $inst]
        set previous $inst
    }
    if {[lindex $ordered end] ne [lindex $members end]} {
        fail "chain $chain would end on another element than its scan output's"
    }
    lset order $chain $ordered
}

# repair buffers and inverters left without loads, until none is left
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
}

# record, with each chain's clocks as the stitch found them
set record [open $::env(RESULTS)/scan_chains.txt]
set clocks {}
foreach line [split [string trim [read $record]] \n] {
    dict set clocks [lindex $line 1] [lindex $line 5]
}
close $record
set record [open $::env(RESULTS)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    set flops [lsearch -all -inline -not -glob [lmap inst $members { $inst getName }] scan_lockup_*]
    puts $record [format "chain %d length %d clocks %s first %s last %s" $chain [llength $flops] \
        [dict get $clocks $chain] [lindex $flops 0] [lindex $flops end]]
}
close $record
puts "scan order: $rewired scan inputs rewired, $leaf_changes leaf changes, $late_steps to a later leaf, $lockups lockup latches added, $removed buffers removed"
