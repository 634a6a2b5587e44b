source [file dirname [info script]]/common.tcl

load_stage scan_replace

set block [ord::get_db_block]

set die [$block getDieArea]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set core_ly [um [$core yMin]]
set core_uy [um [$core yMax]]

# macro field and channels, as the floorplan placed them
set field_lx $core_ux
set field_ux $core_lx
set channels {}
set north_low $core_uy
set south_high $core_ly
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set field_lx [expr {min($field_lx, [um [$box xMin]])}]
    set field_ux [expr {max($field_ux, [um [$box xMax]])}]
    if {[um [$box yMin]] > ($core_ly + $core_uy) / 2} {
        set north_low [expr {min($north_low, [um [$box yMin]])}]
    } else {
        set south_high [expr {max($south_high, [um [$box yMax]])}]
    }
    # pin channels of the south row, east of each 256x64 macro
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [um [$box yMin]] < ($core_ly + $core_uy) / 2} {
        lappend channels [expr {[um [$box xMax]] + $::env(PIN_CHANNEL) / 2}]
    }
}
set channel_y [expr {($north_low + $south_high) / 2}]
set field_x [expr {($field_lx + $field_ux) / 2}]
set clock_x [lindex $channels 0]
foreach x $channels {
    if {abs($x - $die_ux / 2) < abs($clock_x - $die_ux / 2)} {
        set clock_x $x
    }
}

# port groups
proc ports {args} {
    set found {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            fail "no port matches $pattern"
        }
        lappend found {*}[lsort -dictionary $matched]
    }
    return $found
}
set west [ports req_valid req_ready req_data*]
set north [ports coef_valid coef_ready coef_data*]
set east [ports res_valid res_ready res_data*]
set clocks [ports rst_n clk pclk presetn]
set south [ports test_mode scan_en scan_in* scan_out* apb_psel apb_penable apb_pwrite apb_paddr* \
    apb_pwdata* apb_pstrb* apb_pprot* apb_prdata* apb_pready apb_pslverr]

set grouped [concat $west $north $east $clocks $south]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $grouped} {
        fail "port [$bterm getName] has no edge"
    }
}

# a run of pins centred on a point of an edge
proc place_run {names layer edge centre pitch} {
    upvar die_ux die_ux die_uy die_uy
    set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        switch $edge {
            west { set location [list 0 $start] }
            east { set location [list $die_ux $start] }
            south { set location [list $start 0] }
            north { set location [list $start $die_uy] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

set pitch $::env(PIN_PITCH)

# west: requests at the end of the central channel
place_run $west M4 west $channel_y $pitch

# north: coefficient writes over the north row, above the crossbar
place_run $north M5 north $field_x $pitch

# east: results
place_run $east M4 east $channel_y $pitch

# south: clocks and resets under the pin channel nearest the centre, spaced for the trunk
place_run $clocks M5 south $clock_x 1.0

# south: test, scan and apb under the east region
place_run $south M5 south [expr {($field_ux + $core_ux) / 2}] $pitch

# pin order per edge, for integration
set order [open $::env(RESULTS)/pin_order.txt w]
foreach edge {west north east south} {
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
            set side [expr {$x <= 0.5 ? "west" : $x >= $die_ux - 0.5 ? "east" : $y <= 0.5 ? "south" : $y >= $die_uy - 0.5 ? "north" : "inside"}]
            if {$side eq "inside"} {
                fail "port [$bterm getName] is not on an edge"
            }
            if {$side eq $edge} {
                lappend pins [list [$bterm getName] $layer [format %.3f $x] [format %.3f $y]]
            }
        }
    }
    set along [expr {$edge in {west east} ? 3 : 2}]
    puts $order "$edge [llength $pins]"
    foreach pin [lsort -real -index $along $pins] {
        puts $order [format "  %-16s %-3s %9s %9s" {*}$pin]
    }
}
close $order

save_stage pins
