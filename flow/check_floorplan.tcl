foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set failures 0
proc item {name passed detail} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        item settings 0 "$name is not set"
        return ""
    }
    return $::env($name)
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# flow settings against the floorplan and scan targets
item settings_utilization [expr {[setting CORE_UTILIZATION] == 52}] "CORE_UTILIZATION [setting CORE_UTILIZATION], target 52"
item settings_aspect [expr {[setting CORE_ASPECT] == 1.6}] "CORE_ASPECT [setting CORE_ASPECT], target 1.6"
item settings_chains [expr {[setting SCAN_CHAINS] == 8}] "SCAN_CHAINS [setting SCAN_CHAINS], target 8"
item settings_layers [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target M7"

# utilization at the floorplan, from the netlist after scan replacement
# That design is read from its DEF's component list, so that taps and repair
# buffers added later don't count.
set area 0.0
set channel [open $::env(FLOORPLAN_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [$db findMaster $name]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $channel
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
item utilization [expr {abs($utilization - 52) <= 2}] [format "%.2f%% of a %.1f x %.1f um core, target 52 +- 2" $utilization $core_width $core_height]

set aspect [expr {$core_width / $core_height}]
item aspect [expr {abs($aspect - 1.6) <= 0.016}] [format "%.3f, target 1.6" $aspect]

# macros: rows in each row of the field, flipped so that read data faces the centre
set macros {}
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set wanted [dict create north,fakeram_256x64 MY north,fakeram7_256x32 R0 south,fakeram_256x64 R180 south,fakeram7_256x32 MX]
set wrong {}
foreach inst $macros {
    set box [$inst getBBox]
    set row [expr {[$box yMin] > $middle ? "north" : "south"}]
    set key $row,[[$inst getMaster] getName]
    if {![dict exists $wanted $key] || [$inst getOrient] ne [dict get $wanted $key]} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
item macro_orientation [expr {[llength $macros] == 16 && ![llength $wrong]}] \
    "[llength $macros] macros[expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ", 64-bit MY/R180 and 32-bit R0/MX"}]"

# keep-outs: no row, and so no cell, within the halo of a macro
set halo_x [expr {round([setting MACRO_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_HALO_Y] * $dbu)}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo_x}]
    set ux [expr {[$box xMax] + $halo_x}]
    set ly [expr {[$box yMin] - $halo_y}]
    set uy [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $ux && $lx < [$rbox xMax] && [$rbox yMin] < $uy && $ly < [$rbox yMax]} {
            lappend intruders "[$row getName] at [$inst getName]"
        }
    }
}
item keepouts [expr {$halo_x > 0 && $halo_y > 0 && ![llength $intruders]}] \
    "halo [setting MACRO_HALO_X] x [setting MACRO_HALO_Y] um[expr {[llength $intruders] ? ", rows inside: [lrange $intruders 0 3]" : ", no row inside"}]"

# pin sides
set die_ux [$die xMax]
set die_uy [$die yMax]
proc side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= 0} { return west }
    if {[$box xMax] >= $::die_ux} { return east }
    if {[$box yMin] <= 0} { return south }
    if {[$box yMax] >= $::die_uy} { return north }
    return inside
}
set sides {req_* west coef_* north res_* east apb_* south scan_* south test_mode south clk south rst_n south pclk south presetn south}
set misplaced {}
set clock_off {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set found ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set found $edge
            break
        }
    }
    if {$found eq "" || [llength [$bterm getBPins]] == 0 || [side $bterm] ne $found} {
        lappend misplaced $name
    }
    if {$name in {clk rst_n pclk presetn}} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $die_ux / 2.0)}]
        if {$offset > 0.1 * $die_ux} {
            lappend clock_off $name
        }
    }
}
item pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "off their edge: [lrange $misplaced 0 5]" : "req_ west, coef_ north, res_ east, apb_ scan_ test_mode south"}]
item clock_pins [expr {![llength $clock_off]}] \
    [expr {[llength $clock_off] ? "far from the centre: $clock_off" : "clk, rst_n, pclk, presetn within 10% of the die width of the centre"}]

# signals stay on M7 and below
set top [[[$db getTech] findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
            lappend high [$net getName]
            break
        }
    }
}
item signal_layers [expr {![llength $high]}] \
    [expr {[llength $high] ? "above M7: [lrange $high 0 5]" : "no signal pin or wire above M7"}]

# scan chains, traced from each scan input through buffers and lockup latches
proc clock_root {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# the scan inputs and outputs that a net reaches through buffers and latches
proc successors {net {latched 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $latched]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $latched]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
            lappend found {*}[successors [[$inst findITerm Y] getNet] $latched]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found {*}[successors [[$inst findITerm Q] getNet] 1]
        }
    }
    return $found
}

set chains [setting SCAN_CHAINS]
set lengths {}
set problems {}
set seen 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] is not connected"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set previous ""
    while 1 {
        set next [successors $net]
        if {[llength $next] != 1} {
            lappend problems "chain $chain forks or stops after $length flops"
            break
        }
        lassign [lindex $next 0] kind object latched
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends on $object"
            }
            break
        }
        set root [clock_root [[$object findITerm CLK] getNet]]
        if {$previous ne "" && $root ne $previous && !$latched} {
            lappend problems "chain $chain passes from $previous to $root without a lockup latch at [$object getName]"
        }
        set previous $root
        incr length
        if {$length > 1000000} break
        set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
    incr seen $length
}
if {$seen != $flops} {
    lappend problems "the chains hold $seen of $flops scan flops"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
item scan_chains [expr {[llength $lengths] == 8 && $spread <= 1 && ![llength $problems]}] \
    "lengths [join $lengths { }][expr {[llength $problems] ? ", [join [lrange $problems 0 3] {, }]" : ""}]"

if {$failures} {
    puts "$failures of the floorplan checks failed"
    exit 1
}
puts "every floorplan check passed"
