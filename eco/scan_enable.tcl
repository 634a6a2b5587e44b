source [file dirname [info script]]/../flow/common.tcl

# The start is the routed and filled database of release 1.3. Every clock gate's test
# enable moves from the test_mode tree to a nearby net of the scan_en tree. No cell is
# added, removed, resized or moved, and only the nets that lose or gain a pin are routed
# again.
read_libraries
read_db $::env(ECO_START)
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set stage scan_enable

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# A port's buffer tree: each net with its inversion from the port, each buffer or
# inverter with the net at its input, and the pins that the tree ends on.
proc port_tree {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on port $port"
    }
    set nets {}
    set cells {}
    set loads {}
    set work [list [list [$bterm getNet] 0]]
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net inverted
        dict set nets [$net getName] $inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                dict set cells [$inst getName] [$net getName]
                set output [output_pin $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend work [list [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
                }
                continue
            }
            lappend loads $iterm
        }
    }
    return [list $nets $cells $loads]
}

# Does a buffer or inverter of the tree drive clock gates' test enables and nothing else?
proc gates_only {inst} {
    set net [[output_pin $inst] getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 2} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_gate $load] && [[$iterm getMTerm] getName] eq "SE"} continue
        if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]] && [gates_only $load]} continue
        return 0
    }
    return 1
}

global_route -start_incremental

# the trees as they stand in the start
lassign [port_tree test_mode] test_nets test_cells test_loads
lassign [port_tree scan_en] scan_nets scan_cells scan_loads
puts "$stage: test_mode tree [dict size $test_nets] nets, [dict size $test_cells] buffers and inverters, [llength $test_loads] loads"
puts "$stage: scan_en tree [dict size $scan_nets] nets, [dict size $scan_cells] buffers and inverters, [llength $scan_loads] loads"

# every clock gate of the layout, found by its master, must take its test enable from the
# test_mode tree without inversion
set gates {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        fail "clock gate [$inst getName] has no test enable net"
    }
    set net_name [[$pin getNet] getName]
    if {![dict exists $test_nets $net_name] || [dict get $test_nets $net_name]} {
        fail "clock gate [$inst getName] takes its test enable from $net_name, not from test_mode"
    }
    lappend gates $inst
}
if {![llength $gates]} {
    fail "no clock gate in the layout"
}

# The scan_en nets that a pin can join, by inversion, each with the places of its pins.
# The port's own net is left out, so that the port keeps its single load.
set candidates {0 {} 1 {}}
dict for {net_name inverted} $scan_nets {
    set net [$block findNet $net_name]
    if {[llength [$net getBTerms]]} continue
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [pin_center $iterm]
    }
    dict set candidates $inverted $net_name $points
}
puts "$stage: [dict size [dict get $candidates 0]] scan_en nets without inversion, [dict size [dict get $candidates 1]] inverted"

proc nearest {nets x y} {
    set best ""
    set best_distance 0
    dict for {net_name points} $nets {
        foreach point $points {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net_name
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

set report [open [report_file ${stage}_moves.rpt] w]
puts $report [format "%-46s %-4s %-10s %-10s %8s %8s %8s %5s" pin kind from to x_um y_um dist_um gates]
set touched {}
set moved {}

proc move_pin {pin to kind gates} {
    global touched moved report block
    lassign [pin_center $pin] x y
    set from [$pin getNet]
    lassign $to net_name distance
    dict set touched [$from getName] 1
    dict set touched $net_name 1
    $pin disconnect
    $pin connect [$block findNet $net_name]
    dict lappend moved $net_name [[$pin getInst] getName]
    puts $report [format "%-46s %-4s %-10s %-10s %8.3f %8.3f %8.3f %5d" \
        [[$pin getInst] getName]/[[$pin getMTerm] getName] $kind [$from getName] $net_name \
        [um $x] [um $y] [um $distance] $gates]
}

# A buffer or inverter of the test_mode tree whose whole fan-out is clock gates' test
# enables takes its input from a scan_en net of the same inversion nearby, and its
# branch follows with its wires as they are. The highest such cell of each branch moves.
set branch_reach [dbu $::env(ECO_BRANCH_REACH)]
set served {}
dict for {name input_net} $test_cells {
    set inst [$block findInst $name]
    if {![gates_only $inst]} continue
    set driver [lindex [lmap iterm [[$block findNet $input_net] getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }] 0]
    if {$driver ne "" && [dict exists $test_cells [$driver getName]] && [gates_only $driver]} continue
    set pin [input_pin $inst]
    lassign [pin_center $pin] x y
    set to [nearest [dict get $candidates [dict get $test_nets $input_net]] $x $y]
    if {[lindex $to 0] eq "" || [lindex $to 1] > $branch_reach} {
        puts "$stage: $name keeps test_mode, no scan_en net of its inversion within $::env(ECO_BRANCH_REACH) um"
        continue
    }
    set count 0
    foreach gate $gates {
        set gate_net [[$gate findITerm SE] getNet]
        set upstream $gate_net
        while {1} {
            set source [lindex [lmap iterm [$upstream getITerms] {
                expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
            }] 0]
            if {$source eq "" || $source eq $inst} break
            if {![dict exists $test_cells [$source getName]]} {
                set source ""
                break
            }
            set upstream [[input_pin $source] getNet]
        }
        if {$source eq $inst} {
            dict set served [$gate getName] [$inst getName]
            incr count
        }
    }
    move_pin $pin $to cell $count
}

# every other gate's test enable goes to the scan_en net with a pin nearest to it
foreach gate $gates {
    if {[dict exists $served [$gate getName]]} continue
    set pin [$gate findITerm SE]
    lassign [pin_center $pin] x y
    move_pin $pin [nearest [dict get $candidates 0] $x $y] pin 1
}
close $report
puts "$stage: [llength $gates] clock gates, [dict size $served] of them behind [llength [lsort -unique [dict values $served]]] test_mode buffers that move whole"
dict for {net_name pins} $moved {
    set net [$block findNet $net_name]
    puts "$stage: $net_name gains [llength $pins] pins, [expr {[llength [$net getITerms]] - 1}] loads now"
}

# every gate must now take its test enable from scan_en without inversion, and none from
# test_mode
lassign [port_tree test_mode] test_nets test_cells test_loads
lassign [port_tree scan_en] scan_nets scan_cells scan_loads
foreach gate $gates {
    set net_name [[[$gate findITerm SE] getNet] getName]
    if {[dict exists $test_nets $net_name]} {
        fail "clock gate [$gate getName] still takes its test enable from test_mode"
    }
    if {![dict exists $scan_nets $net_name] || [dict get $scan_nets $net_name]} {
        fail "clock gate [$gate getName] does not take its test enable from scan_en"
    }
}
puts "$stage: test_mode tree [dict size $test_nets] nets, [llength $test_loads] loads, scan_en tree [dict size $scan_nets] nets, [llength $scan_loads] loads"

# test_mode buffers that drive nothing now
set freed {}
dict for {name net_name} $test_cells {
    set net [[output_pin [$block findInst $name]] getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        lappend freed $name
        dict set touched [$net getName] 1
    }
}
puts "$stage: [llength $freed] test_mode buffers drive nothing now: $freed"

set report [open [report_file ${stage}_nets.rpt] w]
foreach net_name [lsort [dict keys $touched]] {
    puts $report $net_name
}
close $report
puts "$stage: [dict size $touched] nets lose or gain a pin"

# The nets keep their wires. Incremental global routing gives the changed nets new
# guides, and the router takes off the branches to pins that left and adds ways to the
# new ones. The fill stays as it was, so the result is the database that the final
# stage reads.
global_route -end_incremental
detailed_route -output_drc [report_file ${stage}_drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

if {[catch {check_placement -verbose -report_file_name [report_file ${stage}_placement.rpt]} message]} {
    fail "placement: $message"
}
save_stage fill
