source [file dirname [info script]]/common.tcl

load_stage fill

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $::env(PHYSICAL_ONLY_CELLS) $::env(RESULTS)/final.v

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
