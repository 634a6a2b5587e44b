source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design tcr
read_constraints $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]

# cell area as it will be after scan replacement
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        set twin [$db findMaster SDFHx${size}_$suffix]
        set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
}

# outline from utilization and aspect, on the site grid
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_area [expr {($cell_area + $scan_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_height * $::env(CORE_ASPECT) / $site_width) * $site_width}]

# the outline frozen with the RTL overrides the one computed from this netlist
if {$::env(CORE_WIDTH) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

# macro field
# Banks 0-3 form the north row and 4-7 the south row, west to east. In each bank the
# 256x64 macro faces its pins east and the 256x32 faces west, across the pin channel,
# and neighbouring banks stand back to back. Rows are flipped so that the read data
# pins, at the low end of each macro, lie towards the central channel.
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set wide [$db findMaster fakeram_256x64]
set narrow [$db findMaster fakeram7_256x32]
set bank_width [expr {[um [$wide getWidth]] + $::env(PIN_CHANNEL) + [um [$narrow getWidth]]}]
set field_x [expr {$core_lx + round($::env(FIELD_OFFSET) / $site_width) * $site_width}]

# macro pins are on M4: put their centres on its tracks
set m4 [[$db getTech] findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_offset [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_offset}]
proc on_track {master orient y direction} {
    upvar m4_offset offset m4_pitch pitch
    set pin [lindex [[$master findMTerm clk] getMPins] 0]
    set box [lindex [$pin getGeometry] 0]
    set local [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$orient in {MX R180}} {
        set local [expr {[$master getHeight] - $local}]
    }
    set y [dbu $y]
    set remainder [expr {($y + $local - $offset) % $pitch}]
    if {$remainder == 0} {
        return [um $y]
    }
    if {$direction eq "down"} {
        return [um [expr {$y - $remainder}]]
    }
    return [um [expr {$y + $pitch - $remainder}]]
}

set placed {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^u_bank\\?\[(\d+)} $name -> bank] || $bank > 7} {
        fail "macro $name belongs to no bank u_bank\[0..7\]"
    }
    set master [$inst getMaster]
    set column [expr {$bank % 4}]
    set x [expr {$field_x + $column * $bank_width}]
    if {[$master getName] eq "fakeram7_256x32"} {
        set x [expr {$x + [um [$wide getWidth]] + $::env(PIN_CHANNEL)}]
        set orient [expr {$bank < 4 ? "R0" : "MX"}]
    } else {
        set orient [expr {$bank < 4 ? "MY" : "R180"}]
    }
    if {$bank < 4} {
        set y [on_track $master $orient [expr {$core_uy - [um [$master getHeight]]}] down]
    } else {
        set y [on_track $master $orient $core_ly up]
    }
    dict lappend placed $bank.[$master getName] $name
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
if {[dict size $placed] != 16 || [llength $macros] != 16} {
    fail "expected 16 macros, two in each of 8 banks, found [llength $macros]"
}

# rows and keep-outs
# Row pieces narrower than ROW_MIN_WIDTH are dropped, because the tap rule can't be met
# in them: this clears the strip west of the field and the slivers at the core edges.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) \
    -row_min_width $::env(ROW_MIN_WIDTH)

# macro legality
set grid [[$db getTech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$grid > 0 && $value % $grid} {
            fail "$name lies off the manufacturing grid"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# report
set report [open [report_file floorplan.rpt] w]
set utilization [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
set lines [list \
    "cell area, synthesized (um2)" [format %.1f $cell_area] \
    "cell area added by scan (um2)" [format %.1f $scan_area] \
    "macro area (um2)" [format %.1f $macro_area] \
    "utilization target (%)" $::env(CORE_UTILIZATION) \
    "aspect target (width/height)" $::env(CORE_ASPECT) \
    "core (um)" [format "%.3f x %.3f" $core_width $core_height] \
    "core area (um2)" [format %.1f [expr {$core_width * $core_height}]] \
    "core aspect" [format %.3f [expr {$core_width / $core_height}]] \
    "die (um)" [format "%.3f x %.3f" $die_width $die_height] \
    "die area (um2)" [format %.1f [expr {$die_width * $die_height}]] \
    "utilization (%)" [format %.2f $utilization] \
    "macro field (um)" [format "x %.3f to %.3f" $field_x [expr {$field_x + 4 * $bank_width}]] \
    "central channel (um)" [format %.3f [expr {$core_height - 2 * [um [$wide getHeight]]}]]]
foreach {label value} $lines {
    puts $report [format "%-32s %s" $label $value]
}
puts $report ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    puts $report [format "%-32s %-16s %-5s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report
puts [format "core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height $utilization]

save_stage floorplan
