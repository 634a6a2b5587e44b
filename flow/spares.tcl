source [file dirname [info script]]/common.tcl

load_stage scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]

# Spare cells for a later metal-only fix. Each cluster holds the gates below and two
# flops, with every input on the cluster's own tie cell. The kit has no 2:1 multiplexer
# cell, so AO22 with one of the cluster's inverters stands in for it.
set cluster_cells {
    nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 inv INVx1 inv INVx1 buf BUFx2
    aoi21 AOI21x1 oai21 OAI21x1 ao22 AO22x1 flop DFFHQNx1 flop DFFHQNx1
}
set flavour $::env(SPARE_FLAVOUR)
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavour]
set per_cluster [expr {[llength $cluster_cells] / 2}]

# logic cells by bin, as global placement left them
set core [$block getCoreArea]
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set bin_width [expr {[$core dx] / double($columns)}]
set bin_height [expr {[$core dy] / double($rows)}]
set logic 0
set bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr logic
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $bin_width))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $bin_height))}]
    set key "$column $row"
    if {![dict exists $bins $key]} {
        dict set bins $key {0 0 0}
    }
    lassign [dict get $bins $key] count sum_x sum_y
    dict set bins $key [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# clusters shared out over the bins by their logic, largest remainder first
set clusters [expr {int(ceil($logic * $::env(SPARE_SHARE) / $per_cluster))}]
set given 0
set remainders {}
set shares {}
dict for {key value} $bins {
    set exact [expr {$clusters * [lindex $value 0] / double($logic)}]
    dict set shares $key [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $key [expr {$exact - int($exact)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$clusters - $given - 1}]] {
    dict incr shares [lindex $entry 0]
}

# Each cluster sits at its bin's centroid of logic, spread along a row when a bin has
# several. Detailed placement legalizes it with the rest.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
dict for {key count} $shares {
    if {$count == 0} continue
    lassign [dict get $bins $key] cells sum_x sum_y
    set centre_x [expr {round($sum_x / double($cells))}]
    set centre_y [expr {round($sum_y / double($cells))}]
    for {set copy 0} {$copy < $count} {incr copy} {
        set x [expr {$centre_x + ($copy - ($count - 1) / 2.0) * 3 * $row_height}]
        set y [expr {$centre_y + ($copy % 2) * $row_height}]
        set name spare_$index
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_low]
        [$tie findITerm L] connect $tie_net
        set members [list $tie]
        set numbers {}
        foreach {kind cell} $cluster_cells {
            dict incr numbers $kind
            set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$flavour] \
                ${name}_${kind}_[expr {[dict get $numbers $kind] - 1}]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }

        # gates are kept from repair; the flops stay free, since the tree builder stops
        # on a flop that is marked so
        set offset 0
        foreach inst $members {
            $inst setLocation [expr {round($x + $offset)}] [expr {round($y)}]
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + [[$inst getMaster] getWidth] + $site_width}]
            if {![string match *_flop_* [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        incr index
    }
}
global_connect

puts "spares: $index clusters of $per_cluster cells for $logic logic cells,\
    [expr {$index * $per_cluster}] spare cells ([format %.2f [expr {100.0 * $index * $per_cluster / $logic}]]%)"

save_stage spares
