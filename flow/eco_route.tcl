# Cells and their places before a repair on the routed database.
proc eco_snapshot {} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
    }
    return $before
}

# The wires of every net that touches a new, resized or moved cell are taken up, so that
# the router lays them again; nets of removed cells are in the list from before. Returns
# the names of the new cells.
set ::eco_swapped 0
proc eco_route {before name} {
    set block [ord::get_db_block]
    set touched {}
    set added {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $inst_name]} {
            set then [lrange [dict get $before $inst_name] 0 2]
            set kept [expr {$then eq $now}]
            # a cell swapped for its twin of another threshold voltage keeps its routes
            set flavour {_ASAP7_75t_(R|L|SL)$}
            if {!$kept && [lrange $then 1 2] eq [lrange $now 1 2] && [regsub $flavour [lindex $then 0] {}] eq [regsub $flavour [lindex $now 0] {}]} {
                set kept 1
                incr ::eco_swapped
            }
            dict unset before $inst_name
            if {$kept} continue
        } else {
            lappend added $inst_name
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    dict for {inst_name entry} $before {
        foreach net_name [lindex $entry 3] {
            dict set touched $net_name 1
        }
    }

    set destroyed 0
    foreach net_name [dict keys $touched] {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "$name: [llength $added] cells added, wires taken up on $destroyed nets"
    global_route -end_incremental

    detailed_route -output_drc [report_file ${name}_drc.rpt] \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1

    if {[catch {check_placement -verbose -report_file_name [report_file ${name}_placement.rpt]} message]} {
        fail "placement: $message"
    }
    return $added
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq $direction && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

# the pins that a chain of new cells ends on
proc chain_ends {net added} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[dict exists $added [$inst getName]]} {
            lappend ends {*}[chain_ends [[signal_pin $inst OUTPUT] getNet] $added]
        } else {
            lappend ends $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend ends $bterm
    }
    return $ends
}

# Every new cell with its place and the pins that its chain serves, sorted into port
# paths, scan inputs, sram inputs and other logic.
proc eco_cell_report {stage added} {
    set block [ord::get_db_block]
    set added_names {}
    foreach name $added {
        dict set added_names $name 1
    }
    set report [open [report_file ${stage}_cells.rpt] w]
    set kinds {}
    foreach name $added {
        set inst [$block findInst $name]
        set net [[signal_pin $inst INPUT] getNet]
        while {1} {
            set driver [lindex [lmap iterm [$net getITerms] {
                expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}
            }] 0]
            if {$driver eq "" || ![dict exists $added_names [[$driver getInst] getName]]} break
            set net [[signal_pin [$driver getInst] INPUT] getNet]
        }
        set kind [expr {[llength [$net getBTerms]] ? "port" : "logic"}]
        set sinks {}
        foreach end [chain_ends [[signal_pin $inst OUTPUT] getNet] $added_names] {
            if {[string match *dbBTerm* $end]} {
                set kind port
                lappend sinks [$end getName]
                continue
            }
            lappend sinks [[$end getInst] getName]/[[$end getMTerm] getName]
            if {$kind eq "port"} continue
            if {[[$end getMTerm] getName] eq "SI"} {
                set kind scan
            } elseif {[[[$end getInst] getMaster] isBlock]} {
                set kind sram
            }
        }
        dict incr kinds $kind
        lassign [$inst getLocation] x y
        puts $report [format "%-6s %-24s %8.2f %8.2f %s" $kind [[$inst getMaster] getName] [um $x] [um $y] $sinks]
    }
    close $report
    dict for {kind count} $kinds {
        puts "$stage: $count new cells on $kind paths"
    }
}
