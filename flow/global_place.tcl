source [file dirname [info script]]/common.tcl

load_stage grid
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# north port buffers
# The coefficient pins stand over the north macro row. Left to the placer, their logic
# gathers in the pin channels beside the pins, and its wires to the other banks cross the
# macros on M6, the one horizontal layer there. Each pin gets its buffer at the top of the
# central channel straight below it, fixed through global placement, so that the wire
# crosses the macros on the vertical layers and the logic behind it is placed in the
# channel. buffer_ports passes over these nets, which are marked until then.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_low [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > $middle} {
        set north_low [expr {min($north_low, [[$inst getBBox] yMin])}]
    }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set top_row [expr {[$core yMin] + int(([dbu [expr {[um $north_low] - $::env(MACRO_HALO_Y)}]] - [$core yMin]) / $row_height) * $row_height - $row_height}]

set ports {}
foreach bterm [$block getBTerms] {
    if {[string match coef_* [$bterm getName]] && [llength [[$bterm getNet] getITerms]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend ports [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}

set master [$db findMaster $::env(NORTH_PORT_BUFFER)]
set width [$master getWidth]
set row $top_row
set next_x 0
foreach entry [lsort -integer -index 1 $ports] {
    lassign $entry bterm pin_x
    set port_net [$bterm getNet]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master north_buffer_$name]
    set inner [odb::dbNet_create $block north_net_$name]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner
    } else {
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $port_net
    }
    $port_net setDoNotTouch 1

    # packed along the row under the pins, and into the next row down once a buffer
    # would stand more than a few sites east of its pin
    set x [expr {max($pin_x - $width / 2, $next_x)}]
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    if {$x > $pin_x + 4 * $width} {
        set row [expr {$row - $row_height}]
        set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    }
    $buffer setLocation $x $row
    foreach site_row [$block getRows] {
        if {[lindex [$site_row getOrigin] 1] == $row} {
            $buffer setOrient [$site_row getOrient]
            break
        }
    }
    $buffer setPlacementStatus FIRM
    set next_x [expr {$x + $width}]
}
puts "north port buffers: [llength $ports] below the pins, rows [um $row] to [um $top_row] um"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage global_place
