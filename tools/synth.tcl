set top $env(TOP)
set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# libraries
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}

# flops without a scan twin are barred (DFFHQx4 is the one that mapping would pick), as are
# the small cells that the platform bars for pin access, scan flops (swapped in by layout)
# and clock gates other than those the RTL places. DFFASRHQNx1 stays free for the two
# reset synchronizers, the only registers with an asynchronous clear.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# the RVT libraries are read for the cells that the RTL and constraints name, but mapping
# takes LVT and SLVT only, because with RVT free most cells came out RVT and the estimate
# lost its margin
set_dont_use {*_ASAP7_75t_R}

# design
read_rtl -top $top {*}$env(RTL_FILES)

# the netlist is written flat, but kept levels give every cell its unit's prefix
set_keep_hierarchy -all -across

# registers keep their names, polarity and count, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# constraints
read_sdc -read_dir $env(SDC_DIR) $env(SDC_FILE)

# synthesis would remove a clock gate whose enable it finds constant
set_dont_touch [get_cells -hierarchical *u_icg]

# port budgets count from the mean clock arrival at the registers, so the estimate takes an
# ideal tree, since with a tree of its own the tool took the tree's depth off every output
set_layout_estimate -figures {latency 0 latency_growth 0}

synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# standard reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/design_rules.txt

# counts by unit
proc unit_of {name} {
    set levels [split $name /]
    if {[llength $levels] == 1} {
        return top
    }
    if {[lindex $levels 0] eq "u_datapath" && [llength $levels] > 2} {
        return [join [lrange $levels 0 1] /]
    }
    return [lindex $levels 0]
}

array set unit_cells {}
array set unit_area {}
array set unit_flops {}
array set vt_cells {}
set macros {}
set cells 0
set flops 0
set area 0.0
foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        lappend macros [get_full_name $cell]
        continue
    }
    set unit [unit_of [get_full_name $cell]]
    set cell_area [get_property $cell area]
    set is_flop [string match {*DFF*} $reference]
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_area($unit) 0.0
        set unit_flops($unit) 0
    }
    incr unit_cells($unit)
    set unit_area($unit) [expr {$unit_area($unit) + $cell_area}]
    incr unit_flops($unit) $is_flop
    regexp {_ASAP7_75t_([A-Z]+)$} $reference -> vt
    incr vt_cells($vt)
    incr cells
    incr flops $is_flop
    set area [expr {$area + $cell_area}]
}

set summary [open $out/summary.txt w]
puts $summary [format "%-12s %8d" cells $cells]
puts $summary [format "%-12s %8d" flops $flops]
puts $summary [format "%-12s %8.1f um2" area $area]
puts $summary [format "%-12s %8d" macros [llength $macros]]
foreach vt [lsort [array names vt_cells]] {
    puts $summary [format "%-12s %8d %5.1f%%" "vt $vt" $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / $cells}]]
}
puts $summary [format "%-12s %8.1f ps" "worst slack" [worst_slack -max]]
puts $summary [format "%-12s %8.1f ps" "total slack" [total_negative_slack -max]]
puts $summary ""
puts $summary [format "%-50s %8s %8s %10s" unit cells flops area]
foreach unit [lsort -dictionary [array names unit_cells]] {
    puts $summary [format "%-50s %8d %8d %10.1f" $unit $unit_cells($unit) $unit_flops($unit) $unit_area($unit)]
}
close $summary

# worst paths, one for each stage (start and end words, with lanes and banks folded)
report_checks -path_count 20000 -format end > $out/endpoints.txt

proc word_of {pin} {
    regsub {/[A-Za-z0-9_]+$} $pin {} name
    regsub {\$_[A-Za-z0-9_]+$} $name {} name
    regsub {(\[[0-9]+\])+$} $name {} name
    return $name
}

proc place_of {word} {
    set unit [unit_of $word]
    if {[string first $unit/ $word] == 0} {
        return [list $unit [string range $word [string length $unit/] end]]
    }
    return [list $unit $word]
}

set worst {}
set input [open $out/endpoints.txt r]
while {[gets $input line] >= 0} {
    if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> end slack start]} {
        continue
    }
    regsub -all {\[[0-9]+\]} [list [word_of $start] [word_of $end]] {} stage
    if {![dict exists $worst $stage]} {
        dict set worst $stage [list $slack $start $end]
    }
}
close $input

set ranked [lsort -real -index 1 [lmap {stage value} $worst { list $stage {*}$value }]]
set table [open $out/worst_stages.txt w]
puts $table [format "%8s  %-40s %-40s %s" slack "start unit" "end unit" "start -> end"]
file delete $out/worst_paths.txt
foreach entry [lrange $ranked 0 9] {
    lassign $entry stage slack start end
    lassign [place_of [word_of $start]] start_unit start_name
    lassign [place_of [word_of $end]] end_unit end_name
    puts $table [format "%8.1f  %-40s %-40s %s -> %s" $slack $start_unit $end_unit $start_name $end_name]
    report_checks -from $start -to $end >> $out/worst_paths.txt
}
close $table

# worst setup paths into clock gate enables, which each gate latches before the rising edge
set enables {}
set input [open $out/endpoints.txt r]
while {[gets $input line] >= 0} {
    if {[regexp {^Endpoint (\S+/u_icg/ENA), slack (\S+), from (\S+)} $line -> end slack start]} {
        lappend enables [list $slack $end $start]
    }
}
close $input

set table [open $out/gate_enables.txt w]
puts $table [format "%8s  %-50s %s" slack "gate enable ([llength $enables] gates)" from]
file delete $out/gate_enable_paths.txt
foreach entry [lrange [lsort -real -index 0 $enables] 0 9] {
    lassign $entry slack end start
    puts $table [format "%8.1f  %-50s %s" $slack [string map {/u_icg/ENA {}} $end] [word_of $start]]
    report_checks -to $end >> $out/gate_enable_paths.txt
}
close $table
