# worst setup and hold slack, and setup TNS, of every scene
proc slack_report {stage} {
    set report [open [report_file ${stage}_slack.rpt] w]
    puts $report [format "%-12s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set line [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        puts $report $line
        puts "$stage $line"
    }
    close $report
}

# share of cells by threshold voltage, without fill, taps and macros
proc vt_report {stage} {
    set counts {L 0 SL 0 R 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    set report [open [report_file ${stage}_vt.rpt] w]
    foreach flavour {L SL R} {
        set line [format "%-3s %6d %5.1f%%" $flavour [dict get $counts $flavour] \
            [expr {100.0 * [dict get $counts $flavour] / $total}]]
        puts $report $line
        puts "$stage vt $line"
    }
    puts $report "cells $total"
    close $report
}

# Nominal clock arrival at a clock pin, in ps: the mean of the early and late arrival,
# since the derates (0.95 and 1.05) are symmetric about the nominal delay.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# The registers on port paths of each clock: every register that an input with a
# budget reaches, or that reaches an output, through logic alone.
proc port_registers {} {
    set skipped {clk pclk rst_n presetn test_mode scan_en}
    set found {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $skipped} continue
        foreach inst [get_fanout -from $port -endpoints_only -only_cells] {
            dict set found [get_full_name $inst] 1
        }
    }
    foreach port [all_outputs] {
        foreach inst [get_fanin -to $port -startpoints_only -only_cells] {
            dict set found [get_full_name $inst] 1
        }
    }
    dict unset found ""
    return $found
}

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [sta::db_to_sta_pin [$inst findITerm clk]]
        }
    }
    return $pins
}

# insertion of every sink, skew, the srams against the registers, and the port
# registers against the mean, at each corner of the functional mode
proc clock_report {stage {corners {slow fast}}} {
    set ports [port_registers]
    set sinks [open [report_file ${stage}_clock_sinks.tsv] w]
    puts $sinks [join [concat clock pin kind $corners] "\t"]
    set report [open [report_file ${stage}_clock.rpt] w]
    puts $report "Nominal clock arrival from the clock port, in ps, without derates."
    puts $report "Registers exclude clock gates and srams. The mean is taken over registers."
    puts $report ""
    puts $report [format "%-6s %-5s %6s %8s %8s %8s %8s %10s %10s %6s %10s" \
        clock corner sinks "min" "max" skew mean "sram min" "sram max" ports "port off"]
    set failures {}
    foreach clock {clk pclk} {
        set times {}
        foreach pin [concat [all_registers -edge_triggered -clock_pins] [sram_clock_pins]] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} continue
            set kind [expr {[$master isBlock] ? "sram" : "register"}]
            set name [get_full_name $pin]
            set row {}
            foreach corner $corners {
                set time [clock_arrival $pin $clock $corner]
                if {$time eq ""} break
                lappend row $time
            }
            if {[llength $row] != [llength $corners]} continue
            if {$kind eq "register" && [dict exists $ports [get_full_name [$pin instance]]]} {
                set kind port
            }
            dict set times $name [list $kind {*}$row]
            puts $sinks [join [concat $clock $name $kind [lmap time $row { format %.1f $time }]] "\t"]
        }
        set index 0
        foreach corner $corners {
            incr index
            set all {}
            set registers {}
            set srams {}
            set port_times {}
            dict for {name entry} $times {
                set time [lindex $entry $index]
                lappend all $time
                switch [lindex $entry 0] {
                    sram { lappend srams $time }
                    port { lappend port_times $time; lappend registers $time }
                    default { lappend registers $time }
                }
            }
            set low [tcl::mathfunc::min {*}$all]
            set high [tcl::mathfunc::max {*}$all]
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set offset 0.0
            foreach time $port_times {
                set offset [expr {max($offset, abs($time - $mean))}]
            }
            set sram_range [expr {[llength $srams] ? [list [format %.1f [tcl::mathfunc::min {*}$srams]] \
                [format %.1f [tcl::mathfunc::max {*}$srams]]] : {- -}}]
            puts $report [format "%-6s %-5s %6d %8.1f %8.1f %8.1f %8.1f %10s %10s %6d %10.1f" \
                $clock $corner [llength $all] $low $high [expr {$high - $low}] $mean {*}$sram_range \
                [llength $port_times] $offset]
            if {$clock eq "clk"} {
                if {$corner eq "slow" && $high > $::env(CLOCK_INSERTION_MAX)} {
                    lappend failures "$clock insertion $high ps at $corner"
                }
                if {$corner eq "slow" && $high - $low > $::env(CLOCK_SKEW_MAX)} {
                    lappend failures "$clock skew [expr {$high - $low}] ps at $corner"
                }
                if {$offset > $::env(PORT_REGISTER_OFFSET_MAX)} {
                    lappend failures "$clock port registers $offset ps from the mean at $corner"
                }
            }
        }
    }
    close $sinks
    if {[llength $failures]} {
        puts $report ""
        puts $report "Missed: [join $failures {, }]"
    }
    close $report
    set report [open [report_file ${stage}_clock.rpt]]
    puts [read -nonewline $report]
    close $report
    return $failures
}
