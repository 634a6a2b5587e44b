source [file dirname [info script]]/common.tcl

set top $::env(TOP)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set model ${top}_$corner.lib

# clocks, crossing bounds and port budgets from the header of the model
set clocks {}
set bounds {}
set groups {}
set channel [open $views/$model]
while {[gets $channel line] >= 0 && [regexp {^/\* (.*) \*/$} $line -> text]} {
    if {[regexp {^(\S+): period (\S+) ps, setup uncertainty (\S+) ps, mean insertion delay (\S+) ps$} $text \
            -> clock period uncertainty insertion]} {
        dict set clocks $clock [list $period $uncertainty $insertion]
    } elseif {[regexp {^(\S+) to (\S+): at most (\S+) ps with clock latency ignored} $text -> from to bound]} {
        dict set bounds "$from $to" $bound
    } elseif {[regexp {^(\w+) (\S+) (input|output)s (\S+) ps(?: into (\S+) fF)?: (.+)$} $text \
            -> edge clock direction budget load ports]} {
        lappend groups [list $edge $clock $direction $budget $load $ports]
    }
}
close $channel
if {![dict size $clocks] || ![llength $groups]} {
    puts "views budgets $model header: FAIL, it gives [dict size $clocks] clocks and [llength $groups] port budgets"
    exit 1
}

proc expand {words} {
    set ports {}
    foreach word $words {
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $word -> base high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports "$base\[$bit\]"
            }
        } else {
            lappend ports $word
        }
    }
    return $ports
}

# the model alone, in a wrapper with the pins of the abstract
read_lef $::env(TECH_LEF)
read_lef $views/$top.lef
read_liberty $views/$model
set directions {}
set widths {}
foreach mterm [[[ord::get_db] findMaster $top] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [$mterm getName] -> base bit
    dict set directions $base [string tolower [$mterm getIoType]]
    if {$bit ne ""} {
        dict lappend widths $base $bit
    }
}
set wrapper $views/work/${top}_budgets.v
set channel [open $wrapper w]
puts $channel "module ${top}_budgets ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
    if {[dict exists $widths $base]} {
        set bits [dict get $widths $base]
        puts $channel "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
    } else {
        puts $channel "  $direction $base;"
    }
}
puts $channel "  $top model ([join [lmap base [dict keys $directions] { string cat .$base ( $base ) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${top}_budgets

# clock of each port's setup or clock-to-output arc
set arc_clocks {}
foreach arc_set [[get_lib_cells ${top}_$corner/$top] timing_arc_sets] {
    if {[$arc_set role] in {setup "Reg Clk to Q"}} {
        dict set arc_clocks [get_name [$arc_set to]] [get_name [$arc_set from]]
    }
}

# clocks
# Propagated clocks take the arcs as written. With an ideal clock the timer would take the
# model's own insertion delay back out of them.
dict for {clock figures} $clocks {
    lassign $figures period uncertainty insertion
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
}
set_propagated_clock [all_clocks]
dict for {pair bound} $bounds {
    lassign $pair from to
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
}

# port budgets
# Inputs switch ideally and outputs carry the header's load, as when the model was written.
# The arcs count from the edge at the clock port and the budgets from the registers' mean
# clock arrival, which follows it by the mean insertion delay. So an input gets its budget
# plus that delay as external delay, and an output its budget less that delay.
# An input whose arc belongs to the other clock crosses inside the block, where the bound
# ignores clock latency. Its arc has the capture clock's insertion taken out, so the mean
# insertion delay of that clock is added to its external delay as well.
set keys {}
set checked {}
set unreached {}
set crossing {}
set failed 0
foreach group $groups {
    lassign $group edge clock direction budget load words
    set key "$edge $clock"
    if {$key ni $keys} {
        lappend keys $key
    }
    set insertion [lindex [dict get $clocks $clock] 2]
    foreach port [expand $words] {
        if {![dict exists $arc_clocks $port]} {
            dict lappend unreached $key $port
            continue
        }
        set arc_clock [dict get $arc_clocks $port]
        if {$direction eq "input"} {
            set delay [expr {$budget + $insertion}]
            if {$arc_clock ne $clock} {
                if {![dict exists $bounds "$clock $arc_clock"]} {
                    puts "views budgets $model $key: FAIL, $port reaches $arc_clock registers and the header gives no bound"
                    set failed 1
                    continue
                }
                set delay [expr {$delay + [lindex [dict get $clocks $arc_clock] 2]}]
                lappend crossing $port
            }
            set_input_delay $delay -clock $clock [get_ports $port]
            dict lappend checked $key [list [get_pins model/$port] $port $direction $budget]
        } else {
            if {$arc_clock ne $clock} {
                puts "views budgets $model $key: FAIL, output $port is launched by $arc_clock"
                set failed 1
                continue
            }
            set_output_delay [expr {$budget - $insertion}] -clock $clock [get_ports $port]
            if {$load ne ""} {
                set_load $load [get_ports $port]
            }
            dict lappend checked $key [list [get_ports $port] $port $direction $budget]
        }
    }
}

# worst margin of each edge and clock
foreach key $keys {
    set count [expr {[dict exists $unreached $key] ? [llength [dict get $unreached $key]] : 0}]
    set note [expr {$count ? ", $count budgeted ports reach no register" : ""}]
    if {![dict exists $checked $key]} {
        puts "views budgets $model $key: FAIL, no port has an arc$note"
        set failed 1
        continue
    }
    set worst {}
    foreach entry [dict get $checked $key] {
        lassign $entry endpoint port direction budget
        set slack [get_property $endpoint slack_max]
        if {$slack > 1e20} {
            puts "views budgets $model $key: FAIL, $port has an arc but is not timed"
            set failed 1
            continue
        }
        if {![dict exists $worst $direction] || $slack < [lindex [dict get $worst $direction] 0]} {
            dict set worst $direction [list $slack $port $budget]
        }
    }
    set ranked [lsort -real -index 1 [lmap {direction entry} $worst { list $direction [lindex $entry 0] }]]
    lassign [lindex $ranked 0] direction
    lassign [dict get $worst $direction] slack port budget
    set others [lmap pair [lrange $ranked 1 end] { format ", %ss %+.1f ps" {*}$pair }]
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    puts [format "views budgets %s %s: %s, worst margin %+.1f ps at %s (%s, %s ps budget)%s%s" \
        $model $key $verdict $slack $port $direction $budget [join $others ""] $note]
    if {$slack < 0} {
        set failed 1
    }
}

# ports that cross or have no budget
if {[llength $crossing]} {
    set margins [lmap port $crossing { get_property [get_pins model/$port] slack_max }]
    puts [format "views budgets %s crossings: %d inputs reach registers of the other clock and are timed to the bound,\
        worst margin %+.1f ps (%s)" $model [llength $crossing] [tcl::mathfunc::min {*}$margins] [join [lsort -dictionary $crossing]]]
}
set budgeted [concat {*}[lmap group $groups { expand [lindex $group end] }]]
set others [lmap port [get_ports *] { expr {[get_full_name $port] in $budgeted ? [continue] : [get_full_name $port]} }]
set timed [lmap port $others { expr {[dict exists $arc_clocks $port] ? $port : [continue]} }]
puts "views budgets $model without a budget: [join [lsort $others]], arcs on [expr {[llength $timed] ? [join [lsort $timed]] : "none"}]"

if {$failed} {
    exit 1
}
