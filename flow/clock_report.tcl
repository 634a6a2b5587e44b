source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
set corner $::env(CORNER)
set clocks $::env(CLOCKS)
set out_dir $::env(CLOCK_REPORT_DIR)
file mkdir $out_dir

# libraries of the corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env([dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]) {
    read_liberty $lib
}
read_db $::env(RESULTS)/$stage.odb
set_wire_parasitics

set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# The nominal arrival is the mean of the early and the late one, because the derates
# (0.95 and 1.05) lie evenly about it. It includes the delay of the constraints' driving
# cell at the port. The timer keeps wire and cell delays on an ideal clock's net, so ideal
# clocks are given their latency of zero here.
proc arrival {pin} {
    if {$::clocks eq "ideal"} {
        return 0.0
    }
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc clock_pin {cell} {
    foreach name {CLK clk} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {[llength $pin]} {
            return $pin
        }
    }
    return ""
}

set lines {}
set failures 0
proc judge {text value limit} {
    global lines failures corner clocks
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    lappend lines [format "clock %s %s: %s, limit %g ps (%s clocks)" $corner $text $verdict $limit $clocks]
}

# sinks of each clock
set sinks [open $out_dir/${stage}_${corner}_sinks.txt w]
puts $sinks [format "%-8s %10s %10s  %s" clock "arrival" "offset" pin]
set means {}
foreach clock {clk pclk} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend values [list [get_full_name $pin] [arrival $pin]]
    }
    set values [lsort -real -index 1 $values]
    set count [llength $values]
    if {!$count} {
        fail "no register is clocked by $clock"
    }
    set sum 0.0
    foreach item $values {
        set sum [expr {$sum + [lindex $item 1]}]
    }
    set mean [expr {$sum / $count}]
    dict set means $clock $mean
    foreach item $values {
        lassign $item name value
        puts $sinks [format "%-8s %10.1f %+10.1f  %s" $clock $value [expr {$value - $mean}] $name]
    }
    lassign [lindex $values 0] first_pin first
    lassign [lindex $values end] last_pin last
    set skew [expr {$last - $first}]
    set summary [format "%s insertion max %.1f ps (%s), min %.1f ps (%s), mean %.1f ps over %d sinks" \
        $clock $last $last_pin $first $first_pin $mean $count]

    # the insertion cap and skew apply to the core clock at the slow corner
    if {$clock eq "clk" && $corner eq "slow"} {
        judge $summary $last 350
        judge [format "clk skew %.1f ps" $skew] $skew 80
    } else {
        lappend lines [format "clock %s %s, skew %.1f ps (%s clocks)" $corner $summary $skew $clocks]
    }
}
close $sinks

# port registers
# Registers that capture an input or launch an output of each edge, through any logic, are
# compared with the mean arrival over all registers of their clock.
set edges {
    west  clk  {req_valid req_data[*]}                  {req_ready}
    north clk  {coef_valid coef_data[*]}                {coef_ready}
    east  clk  {res_ready}                              {res_valid res_data[*]}
    south pclk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
               {apb_prdata[*] apb_pready apb_pslverr}
}
set ports_report [open $out_dir/${stage}_${corner}_ports.txt w]
foreach {edge clock inputs outputs} $edges {
    set registers [dict create]
    foreach cell [all_registers -clock $clock -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set cells [concat \
        [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
    set offsets {}
    set gates 0
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || [info exists seen($name)]} continue
        set seen($name) 1
        if {![dict exists $registers $name]} {
            set pin [clock_pin $cell]
            if {$pin ne ""} {
                incr gates
                puts $ports_report [format "%-6s %+10.1f  %s (not a register of %s)" $edge \
                    [expr {[arrival $pin] - [dict get $means $clock]}] $name $clock]
            }
            continue
        }
        set offset [expr {[arrival [clock_pin $cell]] - [dict get $means $clock]}]
        lappend offsets $offset
        puts $ports_report [format "%-6s %+10.1f  %s" $edge $offset $name]
    }
    array unset seen
    if {![llength $offsets]} {
        incr failures
        lappend lines "clock $corner port registers $edge: FAIL, no register found on $clock"
        continue
    }
    set offsets [lsort -real $offsets]
    set worst [tcl::mathfunc::max [expr {abs([lindex $offsets 0])}] [expr {abs([lindex $offsets end])}]]
    judge [format "port registers %s on %s, %d registers, offsets %+.1f to %+.1f ps from the mean, worst %.1f ps%s" \
        $edge $clock [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $worst \
        [expr {$gates ? ", $gates clock gates listed but not judged" : ""}]] $worst 30
}
close $ports_report

set report [open $out_dir/${stage}_${corner}.rpt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
if {$failures} {
    exit 1
}
