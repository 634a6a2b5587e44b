source [file dirname [info script]]/common.tcl

load_stage fill

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $::env(PHYSICAL_ONLY_CELLS) $::env(RESULTS)/final.v

# spare cells by cluster, with their places; a cluster that lost a cell, or a spare whose
# inputs left its tie net, stops the stage
set report [open [report_file spares.rpt] w]
puts $report [format "%-10s %-22s %-24s %9s %9s" cluster cell master x_um y_um]
set clusters {}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_\d+)_(.*)$} [$inst getName] -> cluster role]} continue
    lassign [$inst getLocation] x y
    puts $report [format "%-10s %-22s %-24s %9.3f %9.3f" $cluster $role [[$inst getMaster] getName] [um $x] [um $y]]
    dict lappend clusters $cluster $inst
    incr spares
    if {![$inst isPlaced]} {
        fail "spare [$inst getName] is not placed"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${cluster}_low")} {
            fail "spare [$inst getName] pin [[$iterm getMTerm] getName] is not tied"
        }
    }
}
dict for {cluster members} $clusters {
    if {[llength $members] != $::env(SPARE_CLUSTER_CELLS)} {
        fail "spare cluster $cluster has [llength $members] cells"
    }
}
puts $report "[dict size $clusters] clusters, $spares cells with their tie cells"
close $report
puts "final: spares [dict size $clusters] clusters, $spares cells"

# one set of extraction rules serves both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/final.spef

# area and utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set areas {cells 0.0 taps 0.0 fill 0.0 macros 0.0}
set counts {cells 0 taps 0 fill 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob [$master getType] {
        CORE_WELLTAP { set kind taps }
        CORE_SPACER { set kind fill }
        BLOCK* { set kind macros }
        default { set kind cells }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr counts $kind
}
set report [open [report_file final_area.rpt] w]
foreach kind {cells taps fill macros} {
    puts $report [format "%-8s %7d %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "core     %18.1f um2" $core_area]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
close $report
