source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage detail_route {slow fast}
set ::clock_tree_built 1
read_modes
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# timing on the extracted routes
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
slack_report eco_before

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set missed {}
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    if {[worst_slack -max -scene $scene] < $setup_margin || [worst_slack -min -scene $scene] < $hold_margin} {
        lappend missed $scene
    }
}
if {![llength $missed]} {
    puts "eco: setup and hold are met in every scene, nothing to repair"
    save_stage eco
    exit
}
puts "eco: repairing [join $missed {, }]"

# cells and their places before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]} }]]
}

# repair inside an incremental global route
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The wires of every net that touches a new, resized or moved cell are taken up, so
# that the router lays them again; nets of removed cells are in the list from before.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} {
        dict unset before $name
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    dict unset before $name
}
dict for {name entry} $before {
    foreach net_name [lindex $entry 3] {
        dict set touched $net_name 1
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: wires taken up on $destroyed nets"
global_route -end_incremental

detailed_route -output_drc [report_file eco_drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

if {[catch {check_placement -verbose -report_file_name [report_file eco_placement.rpt]} message]} {
    fail "placement: $message"
}
save_stage eco

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
slack_report eco_after
