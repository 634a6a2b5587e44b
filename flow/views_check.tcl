source [file dirname [info script]]/common.tcl

set top $::env(TOP)
set views $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)

proc compare {view names expected {more {}}} {
    set missing [lmap name $expected { expr {$name in $names ? [continue] : $name} }]
    set extra [lmap name $names { expr {$name in $expected ? [continue] : $name} }]
    if {[llength $missing] || [llength $extra]} {
        fail "$view: [llength $missing] ports missing ([lrange $missing 0 4]),\
            [llength $extra] unknown ([lrange $extra 0 4])"
    }
    puts "views $view: [join [list "[llength $names] pins" {*}$more] {, }]"
}

# abstract
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_lef $views/$top.lef
set abstract [[ord::get_db] findMaster $top]
if {$abstract eq "NULL" || ![$abstract isBlock]} {
    fail "$views/$top.lef holds no block named $top"
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend lef_supplies [$mterm getName]
    } elseif {![llength [$mterm getMPins]]} {
        fail "$views/$top.lef: pin [$mterm getName] has no shape"
    } else {
        lappend lef_pins [$mterm getName]
    }
}
if {[llength $lef_supplies] < 2} {
    fail "$views/$top.lef: supply pins [list $lef_supplies], expected power and ground"
}

proc overlap {box other} {
    expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}

set failed 0
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set obstructions [$abstract getObstructions]

# supply pins free for the chip grid
set shapes 0
set supply_layers {}
set covered {}
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [$box getTechLayer]
            lappend supply_layers [$layer getName]
            foreach obstruction $obstructions {
                if {[$obstruction getTechLayer] eq $layer && [overlap $box $obstruction]} {
                    lappend covered [format "%s on %s at %g %g" [$mterm getName] [$layer getName] \
                        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
                    break
                }
            }
        }
    }
}
if {!$shapes || [llength $covered]} {
    puts "views abstract supply pins: FAIL, [llength $covered] of $shapes shapes of\
        [join $lef_supplies { and }] under an obstruction, such as [lindex $covered 0]"
    set failed 1
} else {
    puts "views abstract supply pins: PASS, $shapes shapes of [join $lef_supplies { and }]\
        on [join [lsort -unique $supply_layers] { and }], none under an obstruction"
}

# the chip grid crosses the block on every layer above the signal layers
set signal_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set open_layers {}
set closed_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $signal_level} continue
    set across [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
    set extent [expr {$across eq "y" ? [$abstract getHeight] : [$abstract getWidth]}]
    set spans {}
    foreach obstruction $obstructions {
        if {[$obstruction getTechLayer] eq $layer} {
            lappend spans [list [$obstruction ${across}Min] [$obstruction ${across}Max]]
        }
    }
    set free 0
    set reached 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        set free [expr {$free + max(0, $low - $reached)}]
        set reached [expr {max($reached, $high)}]
    }
    set free [expr {$free + max(0, $extent - $reached)}]
    set figure [format "%s open over %g of %g um" [$layer getName] [expr {double($free) / $dbu}] [expr {double($extent) / $dbu}]]
    if {$free > 0} {
        lappend open_layers $figure
    } else {
        lappend closed_layers $figure
    }
}
if {[llength $closed_layers] || ![llength $open_layers]} {
    puts "views abstract chip layers: FAIL, [join [concat $closed_layers $open_layers] {, }]"
    set failed 1
} else {
    puts "views abstract chip layers: PASS, [join $open_layers {, }]"
}

# signal pins on the edge of their interface
set interfaces {
    west {req_*}
    north {coef_*}
    east {res_*}
    south {apb_* scan_* test_mode clk rst_n pclk presetn}
}
set misplaced {}
foreach name $lef_pins {
    set edge ""
    dict for {side patterns} $interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set edge $side
            }
        }
    }
    foreach mpin [[$abstract findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set on_edge [switch $edge {
                west { expr {[$box xMin] == 0} }
                east { expr {[$box xMax] == [$abstract getWidth]} }
                south { expr {[$box yMin] == 0} }
                north { expr {[$box yMax] == [$abstract getHeight]} }
                default { expr 0 }
            }]
            if {$layer ni {M4 M5} || !$on_edge} {
                lappend misplaced [format "%s (%s, %s at %g %g)" $name [expr {$edge eq "" ? "no interface" : $edge}] \
                    $layer [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            }
        }
    }
}
if {[llength $misplaced]} {
    puts "views abstract signal pins: FAIL, [llength $misplaced] shapes off M4 and M5 or off the edge\
        of their interface, such as [join [lrange $misplaced 0 2] {, }]"
    set failed 1
} else {
    puts "views abstract signal pins: PASS, [llength $lef_pins] pins on M4 or M5 at the edge of their interface"
}

# timing models, each beside its own corner's cells
define_corners {*}$corners
foreach corner $corners role $::env(VIEW_ROLES) {
    foreach lib $::env([string toupper $role]_LIBS) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $views/${top}_$corner.lib
}

# netlist
read_verilog $views/$top.v
link_design $top
set ports [lmap port [get_ports *] { get_full_name $port }]
puts "views netlist $top.v: [llength $ports] ports, [llength [get_cells *]] cells"
compare "abstract $top.lef" $lef_pins $ports
foreach corner $corners {
    set model [get_lib_cells -quiet ${top}_$corner/$top]
    if {![llength $model]} {
        fail "${top}_$corner.lib holds no cell $top"
    }
    set lib_pins [lmap pin [get_lib_pins ${top}_$corner/$top/*] { get_name $pin }]
    set arcs [llength [get_timing_edges -of_objects $model]]
    if {!$arcs} {
        fail "${top}_$corner.lib has no timing arcs"
    }
    compare "model ${top}_$corner.lib" $lib_pins $ports [list "$arcs arc sets"]
}

# pin order
set channel [open $views/${top}_pin_order.txt]
set ordered {}
foreach line [split [read $channel] "\n"] {
    if {[string match "  *" $line]} {
        lappend ordered [lindex $line 0]
    }
}
close $channel
if {[llength $ordered] != [llength [lsort -unique $ordered]]} {
    fail "${top}_pin_order.txt lists a pin twice"
}
compare "pin order ${top}_pin_order.txt" $ordered $ports

# parasitics
# Each file is read on a freshly linked netlist, so that no other file fills its gaps.
# Adder cells leave some outputs without a load and without a wire, so only nets with
# a load must be annotated.
foreach corner $corners {
    link_design $top
    read_spef $views/${top}_$corner.spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net]} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        fail "${top}_$corner.spef: [llength $unannotated] loaded nets lack parasitics, such as [lrange $unannotated 0 4]"
    }
    puts "views parasitics ${top}_$corner.spef: every loaded net annotated"
}

# constraints as used
foreach mode {func shift} {
    set_mode $mode
    read_constraints $views/${top}_$mode.sdc
    puts "views constraints ${top}_$mode.sdc: [llength [all_clocks]] clocks"
}

# netlist for lvs, linked last because it defines the same module again
read_verilog $views/${top}_lvs.v
link_design $top
puts "views netlist ${top}_lvs.v: [llength [get_cells *]] cells"

if {$failed} {
    exit 1
}
