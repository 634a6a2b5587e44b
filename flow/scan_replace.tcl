source [file dirname [info script]]/common.tcl

load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# replace each plain flop by its scan twin
# SDFH has QN only, like DFFHQN, so the data pins map one to one. Flops with an
# asynchronous reset (the reset synchronizers) have no twin and stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> size suffix]} {
        if {[string match DFF* $master_name]} {
            incr kept
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable

    # until the chains are stitched, each flop shifts its own output
    if {![dict exists $nets QN]} {
        dict set nets QN [odb::dbNet_create $block ${name}_scan]
        [$flop findITerm QN] connect [dict get $nets QN]
    }
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan flops: $swapped, flops without a scan twin: $kept"
if {$swapped == 0} {
    fail "no flop was replaced"
}

save_stage scan_replace
write_def $::env(RESULTS)/scan_replace.def
