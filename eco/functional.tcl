source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl

# The start is the routed and filled database of the released layout. Only the cells of
# the patch move; every other cell stays where it was, and only the nets that they touch
# are routed again.
read_libraries
read_db $::env(ECO_START)
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set stage functional
set added {}
set swept {}
set replaced {}
set targets {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "the start has no cell $name"
    }
    return $inst
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output"
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# a start net, found by its driver; the first reference that the layout still has wins
proc start_net {references} {
    set block [ord::get_db_block]
    foreach reference $references {
        lassign $reference kind name pin
        if {$kind eq "port"} {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL"} {
                return [$bterm getNet]
            }
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            return $net
        }
    }
    fail "no start net of $references is in the layout"
}

# procedures that the generated patch calls
proc eco_add_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no cell $master_name"
    }
    odb::dbInst_create [ord::get_db_block] $master $name
    lappend ::added $name
}

proc eco_connect {name pin kind reference} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$kind eq "new"} {
        $iterm connect [new_net $reference]
    } else {
        $iterm connect [start_net $reference]
    }
}

# The new gate drives the start net in place of the old one, so that the net keeps its
# buffers, loads and wires. The new gate goes where the old one stood.
proc eco_swap_driver {name pin net_name} {
    set old [find_inst $name]
    set iterm [$old findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "$name/$pin drives nothing"
    }
    set driver [new_net $net_name]
    foreach new_iterm [$driver getITerms] {
        if {[$new_iterm getIoType] eq "OUTPUT"} {
            set new_inst [$new_iterm getInst]
        }
    }
    lappend ::replaced $name
    lassign [$old getLocation] x y
    dict set ::targets [$new_inst getName] [list $x $y]
    puts "$::stage: [$net getName] taken from $name by [$new_inst getName]"
    $iterm disconnect
    $new_iterm disconnect
    $new_iterm connect $net
    if {[llength [$driver getITerms]] == 0} {
        odb::dbNet_destroy $driver
    }
}

# The old drivers, and then every gate that only fed a removed one, are removed once
# nothing reads their outputs.
proc eco_sweep {} {
    set block [ord::get_db_block]
    set work $::replaced
    while {[llength $work]} {
        set work [lassign $work name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" \
                    && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set used 1
            }
        }
        if {$used} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend inputs $net
            }
        }
        lappend ::swept "[$inst getName] [[$inst getMaster] getName] [lmap value [$inst getLocation] {um $value}]"
        odb::dbInst_destroy $inst
        foreach net $inputs {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    lappend work [[$iterm getInst] getName]
                }
            }
        }
    }
}

set before [eco_snapshot]
global_route -start_incremental
source $::env(ECO_PATCH)

# A new cell that drives no start net goes to the middle of the cells that it connects.
foreach name $::added {
    if {[dict exists $targets $name]} continue
    set xs {}
    set ys {}
    foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[$inst getName] eq $name || [lsearch -exact $::added [$inst getName]] >= 0} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        fail "$name connects no placed cell"
    }
    dict set targets $name [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Fill is taken out only around the new cells, so that they find free sites beside
# their targets and the rest of the fill stays as it was.
set window [dbu $::env(ECO_FILL_WINDOW)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set unfilled 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict for {name target} $targets {
        lassign $target x y
        if {[$box xMax] > $x - $window && [$box xMin] < $x + $window \
                && [$box yMax] > $y && [$box yMin] < $y + $row_height} {
            odb::dbInst_destroy $inst
            incr unfilled
            break
        }
    }
}
puts "$stage: $unfilled fill cells taken out"

# Only the new cells are placed: every other cell is locked for the legalizer and gets its
# own status back afterwards.
set status {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $::added [$inst getName]] >= 0} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
foreach name $::added {
    set inst [find_inst $name]
    $inst setLocation {*}[dict get $targets $name]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}
global_connect

set touched [eco_route $before $stage]
save_stage $stage

# the patch, cell by cell
set report [open [report_file ${stage}_cells.rpt] w]
foreach name $::added {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set pins [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" ? [continue] : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}
    }]
    set line [format "added   %-12s %-22s %8.3f %8.3f %s" $name [[$inst getMaster] getName] [um $x] [um $y] $pins]
    puts $report $line
    puts "$stage: $line"
}
foreach entry $::swept {
    lassign $entry name master x y
    set line [format "removed %-12s %-22s %8.3f %8.3f" $name $master $x $y]
    puts $report $line
    puts "$stage: $line"
}
close $report
