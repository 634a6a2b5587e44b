source [file dirname [info script]]/common.tcl

set workload $::env(POWER_WORKLOAD)
set layout $::env(POWER_LAYOUT)
set activity $::env(POWER_VCD)
foreach file [list $layout/final.odb $layout/final.spef $activity] {
    if {![file exists $file]} {
        fail "no $file"
    }
}

# typical corner
# The SPEF comes from the platform's one set of extraction rules, which has a single
# nominal model and serves every corner, so it is read as the typical parasitics.
read_libraries {typical}
read_db $layout/final.odb
read_spef $layout/final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set corner [sta::cmd_corner]

# activity of the gate-level run, over the whole of the dump
read_vcd -scope $::env(POWER_SCOPE) $activity

set annotated 0
set unannotated -1
with_output_to_variable annotation_text {
    report_activity_annotation
}
foreach line [split $annotation_text "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^Annotated \d+ pin activities} $line]} {
        continue
    } elseif {[regexp {^\s*vcd\s+(\d+)\s*$} $line -> count]} {
        set annotated $count
    } elseif {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
        set unannotated $count
    } else {
        fail "activity annotation: unparsed line '$line'"
    }
}
if {$unannotated < 0} {
    fail "activity annotation: no count of unannotated pins"
}
set annotated_share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$annotated_share < 98.0} {
    fail [format "activity annotation: %.2f%% of %d pins annotated" $annotated_share [expr {$annotated + $unannotated}]]
}

# cells with a function, by their names without escapes
proc name_of {inst} {
    return [string map {\\ {}} [$inst getName]]
}

set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
    dict set instances [name_of $inst] $inst
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# clock network
# Each clock port is followed through buffers, inverters and clock gates. A register
# takes as its clock source the last gate above it, or the port where there is none.
set tree_cells {}
set gate_cells {}
set clock_source {}
set pending {}
foreach port {clk pclk} {
    lappend pending [[$block findBTerm $port] getNet] $port
}
while {[llength $pending]} {
    set pending [lassign $pending net source]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [name_of $inst]
        set master [master_of $inst]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            if {[dict exists $tree_cells $name]} continue
            dict set tree_cells $name $source
            lappend pending [output_net $inst] $source
        } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            if {[dict exists $gate_cells $name]} continue
            dict set gate_cells $name $source
            lappend pending [output_net $inst] [regsub {\.u_icg$} $name {}]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            dict set clock_source $name $source
        }
    }
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|DLL|DHL|DLH|ASYNC)} $master]
}

# groups
set group_names {
    "clock tree"
    "clock gates"
    "registers"
    "hold buffers"
    "other logic"
}
set macro_masters {fakeram_256x64 fakeram7_256x32}
set power {}
set cell_group {}
dict for {name inst} $instances {
    set master [master_of $inst]
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        fail "no timing instance for $name"
    }
    dict set power $name [sta::instance_power $sta_inst $corner]
    if {$master in $macro_masters} {
        set group macros
    } elseif {[dict exists $tree_cells $name]} {
        set group "clock tree"
    } elseif {[regexp {^ICG} $master]} {
        set group "clock gates"
    } elseif {[string match spare_* $name]} {
        set group "other logic"
    } elseif {[is_register $master]} {
        set group registers
    } elseif {[string match hold* $name]} {
        set group "hold buffers"
    } else {
        set group "other logic"
    }
    dict set cell_group $name $group
}

# units by instance name, first match wins
set unit_patterns {
    "plane iterators"             {^u_datapath\.g_iterator\[}
    "reciprocal and multipliers"  {^u_datapath\.g_(recip|multiply)\[}
    "cube unit and replay"        {^u_datapath\.(g_back\[|u_cube_front\.|u_replay\.)}
    "LOD"                         {^u_datapath\.u_lod\.}
    "datapath stages and collect" {^u_datapath\.}
    "crossbar and bank stations"  {^(u_crossbar\.|u_bank\[)}
    "operand buffer"              {^u_operand_buffer\.}
    "request port"                {^u_req_port\.}
    "write path"                  {^(u_write_path\.|north_buffer_coef_)}
    "east port"                   {^u_east_port\.}
    "registers (core and APB)"    {^(u_core_regs|u_apb_regs|u_core_reset|u_apb_reset)\.}
    "sequencer"                   {^u_sequencer\.}
    "clock tree"                  {^clkbuf_}
    "scan lockups and spares"     {^(scan_lockup_|spare_)}
}

proc unit_by_name {name} {
    foreach {unit pattern} $::unit_patterns {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return ""
}

# Cells that repair and hold fixing added (hold*, rebuffer*, remap*, input*, output*,
# load_slew* and unnamed ones) carry no unit in their name. They take the unit of the
# named cell that drives their first input, through chains of such cells, or else of
# the first named cell that they drive, which serves the port buffers.
set upstream_cache {}

proc upstream_unit {inst depth} {
    set name [name_of $inst]
    if {[dict exists $::upstream_cache $name]} {
        return [dict get $::upstream_cache $name]
    }
    set unit [unit_by_name $name]
    if {$unit eq "" && $depth < 64} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    set unit [upstream_unit [$driver getInst] [expr {$depth + 1}]]
                    break
                }
            }
            break
        }
    }
    dict set ::upstream_cache $name $unit
    return $unit
}

proc downstream_unit {inst depth} {
    set unit [unit_by_name [name_of $inst]]
    if {$unit ne "" || $depth >= 64} {
        return $unit
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set unit [downstream_unit [$iterm getInst] [expr {$depth + 1}]]
            if {$unit ne ""} {
                return $unit
            }
        }
    }
    return ""
}

proc unit_by_connection {inst} {
    set unit [upstream_unit $inst 0]
    if {$unit eq ""} {
        set unit [downstream_unit $inst 0]
    }
    return [expr {$unit eq "" ? "unassigned" : $unit}]
}

# sums in mW
proc add {table key values} {
    upvar $table sums
    if {![dict exists $sums $key]} {
        dict set sums $key {0.0 0.0 0.0 0.0 0}
    }
    lassign [dict get $sums $key] internal switching leakage total count
    lassign $values add_internal add_switching add_leakage add_total
    dict set sums $key [list [expr {$internal + 1e3 * $add_internal}] [expr {$switching + 1e3 * $add_switching}] \
        [expr {$leakage + 1e3 * $add_leakage}] [expr {$total + 1e3 * $add_total}] [incr count]]
}

set groups {}
set units {}
set vts {}
set by_connection 0
dict for {name values} $power {
    set group [dict get $cell_group $name]
    add groups $group $values
    if {$group eq "macros"} {
        add units macros $values
        continue
    }
    set unit [unit_by_name $name]
    if {$unit eq ""} {
        set unit [unit_by_connection [dict get $instances $name]]
        incr by_connection
    }
    add units $unit $values
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [master_of [dict get $instances $name]] -> vt]} {
        fail "no threshold voltage in [master_of [dict get $instances $name]] of $name"
    }
    add vts $vt $values
}

# the sums must give the design's own total
set design [sta::design_power $corner]
set design_total [expr {1e3 * [lindex $design 3]}]
set sum_total 0.0
dict for {group values} $groups {
    set sum_total [expr {$sum_total + [lindex $values 3]}]
}
if {abs($sum_total - $design_total) > 1e-3 * $design_total} {
    fail [format "instance sum %.3f mW against design total %.3f mW" $sum_total $design_total]
}
set macro_tool [expr {[dict exists $groups macros] ? [lindex [dict get $groups macros] 3] : 0.0}]
set logic [expr {$design_total - $macro_tool}]

# the specification's assumption for the macros at full rate, from the limits
set limits [open $::env(POWER_LIMITS)]
set limits_text [read $limits]
close $limits
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits_text -> assumption]} {
    fail "no macro_mw in $::env(POWER_LIMITS)"
}
set macro_mw {}
foreach entry [split $assumption ","] {
    if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> master value]} {
        fail "$::env(POWER_LIMITS): unparsed macro_mw entry '$entry'"
    }
    dict set macro_mw $master $value
}
set macro_assumed 0.0
set macro_counts {}
dict for {name inst} $instances {
    set master [master_of $inst]
    if {$master ni $macro_masters} continue
    if {![dict exists $macro_mw $master]} {
        fail "no assumed power for $master in $::env(POWER_LIMITS)"
    }
    dict incr macro_counts $master
    set macro_assumed [expr {$macro_assumed + [dict get $macro_mw $master]}]
}

# registers by RTL name
proc register_group {name} {
    regsub {\$_[A-Za-z0-9_]+$} $name {} name
    regsub {\[\d+\]$} $name {} name
    return $name
}

set registers {}
set register_sources {}
set register_kinds {}
set register_clock_pins {}
dict for {name inst} $instances {
    if {[dict get $cell_group $name] ne "registers"} continue
    set group [register_group $name]
    add registers $group [dict get $power $name]
    if {![dict exists $clock_source $name]} {
        fail "no clock source found for register $name"
    }
    set source [dict get $clock_source $name]
    dict set register_sources $group $source 1
    dict set register_kinds $group [expr {[string match {*$_DFFE_*} $name] ? "enable" : "plain"}] 1
    dict lappend register_clock_pins $group $name
}

proc table_line {label values {share_of 0}} {
    lassign $values internal switching leakage total count
    set share [expr {$share_of > 0 ? [format "%6.1f%%" [expr {100.0 * $total / $share_of}]] : ""}]
    return [format "%-30s %7d %9.3f %9.3f %9.4f %9.3f %s" $label $count $internal $switching $leakage $total $share]
}

set heading [format "%-30s %7s %9s %9s %9s %9s %7s" "" cells internal switching leakage total share]
set report [open [report_file power_$workload.rpt] w]
puts $report "power of the $workload workload at TT (0.7 V, 25 C), func mode, clk 909 ps"
puts $report "layout $layout/final.odb, parasitics $layout/final.spef"
puts $report "activity $activity, scope $::env(POWER_SCOPE)"
puts $report [format "annotated %d of %d pins (%.2f%%)" $annotated [expr {$annotated + $unannotated}] $annotated_share]
puts $report ""
puts $report "groups, mW"
puts $report $heading
foreach group [concat $group_names macros] {
    if {[dict exists $groups $group]} {
        puts $report [table_line $group [dict get $groups $group] $design_total]
    }
}
puts $report [format "%-30s %7s %9s %9s %9s %9.3f" total "" "" "" "" $design_total]
puts $report ""
puts $report "leakage by threshold voltage, logic cells, mW"
foreach vt {L SL R} {
    if {[dict exists $vts $vt]} {
        lassign [dict get $vts $vt] internal switching leakage total count
        puts $report [format "%-30s %7d %9.4f" "_$vt" $count $leakage]
    }
}
puts $report ""
puts $report "units, mW ($by_connection cells without a unit in their name placed by connection)"
puts $report $heading
foreach {unit pattern} [concat $unit_patterns {unassigned {}}] {
    if {[dict exists $units $unit]} {
        puts $report [table_line $unit [dict get $units $unit] $logic]
    }
}
puts $report ""
puts $report "macros"
puts $report [format "  by the SRAM views             %9.3f mW" $macro_tool]
puts $report [format "  assumed at full rate          %9.3f mW (%s)" $macro_assumed \
    [join [lmap {master count} $macro_counts {format "%d x %s at %s mW" $count $master [dict get $macro_mw $master]}] ", "]]
puts $report ""
puts $report [format "logic power (total without macros) %.3f mW" $logic]
close $report

# registers table, largest first
set rows {}
dict for {group values} $registers {
    lappend rows [list $group {*}$values]
}
set report [open [report_file power_${workload}_registers.rpt] w]
puts $report "registers of the $workload workload by RTL name, mW at TT"
puts $report [format "%-60s %6s %9s %10s  %-14s %s" register flops mW "mW/flop" kind "clock gate"]
foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row group internal switching leakage total count
    puts $report [format "%-60s %6d %9.4f %10.6f  %-14s %s" $group $count $total [expr {$total / $count}] \
        [join [dict keys [dict get $register_kinds $group]] ","] \
        [join [lmap source [dict keys [dict get $register_sources $group]] {
            expr {$source in {clk pclk} ? "none ($source)" : $source}
        }] ", "]]
}
close $report

# idle: registers whose clock pins still toggle
if {$workload eq "idle"} {
    set reasons {}
    set list_file $::env(IDLE_GATES)
    if {![file exists $list_file]} {
        fail "no $list_file"
    }
    set handle [open $list_file]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "gate\t*" $line]} continue
        if {![regexp {^([^\t]+)\t(.+)$} $line -> gate reason]} {
            fail "$list_file: unparsed line '$line'"
        }
        dict set reasons $gate $reason
    }
    close $handle

    set all_pins 0
    set behind_off_gate 0
    set toggling {}
    dict for {group names} $register_clock_pins {
        foreach name $names {
            incr all_pins
            set pin [sta::find_pin "[[dict get $instances $name] getName]/CLK"]
            if {$pin eq "NULL" || $pin eq ""} {
                fail "no clock pin on $name"
            }
            set density [lindex [get_property $pin activity] 0]
            set source [dict get $clock_source $name]
            if {$density > 0.0} {
                dict incr toggling $group
            } elseif {[dict exists $gate_cells "$source.u_icg"]} {
                incr behind_off_gate
            }
        }
    }
    set report [open [report_file power_idle.rpt] a]
    puts $report ""
    puts $report [format "register clock pins behind a clock gate that is off in idle: %d of %d (%.1f%%)" \
        $behind_off_gate $all_pins [expr {100.0 * $behind_off_gate / $all_pins}]]
    puts $report ""
    puts $report "register groups whose clock toggles in idle"
    puts $report [format "%-60s %6s %9s  %s" register flops mW reason]
    set rows {}
    dict for {group count} $toggling {
        lappend rows [list $group $count [lindex [dict get $registers $group] 3]]
    }
    set toggling_flops 0
    foreach row [lsort -real -decreasing -index 2 $rows] {
        lassign $row group count total
        incr toggling_flops $count
        set sources [dict keys [dict get $register_sources $group]]
        set why {}
        foreach source $sources {
            if {[dict exists $reasons $source]} {
                lappend why "$source: [dict get $reasons $source]"
            } elseif {$source in {clk pclk}} {
                set kinds [dict keys [dict get $register_kinds $group]]
                if {$kinds eq "enable"} {
                    lappend why "an enable register on the free-running $source"
                } elseif {$kinds eq "plain"} {
                    lappend why "a register loaded on every edge of the free-running $source"
                } else {
                    lappend why "enable and plain registers on the free-running $source"
                }
            } else {
                lappend why "$source, a gate that the idle list does not name"
            }
        }
        puts $report [format "%-60s %6d %9.4f  %s" $group $count $total [join $why "; "]]
    }
    puts $report [format "%d groups, %d flops" [llength $rows] $toggling_flops]
    close $report
    puts [format "power idle: %d of %d register clock pins behind a gate that is off (%.1f%%), %d flops in %d groups toggle" \
        $behind_off_gate $all_pins [expr {100.0 * $behind_off_gate / $all_pins}] $toggling_flops [llength $rows]]
    set share [expr {100.0 * $behind_off_gate / $all_pins}]
    puts [format "power idle gated clock pins: %s, %.1f%%, limit %s%%" \
        [expr {$share >= $::env(IDLE_GATED_MIN) ? "PASS" : "FAIL"}] $share $::env(IDLE_GATED_MIN)]
}

foreach group [concat $group_names macros] {
    if {[dict exists $groups $group]} {
        puts [format "power $workload: %-14s %8.3f mW" $group [lindex [dict get $groups $group] 3]]
    }
}
puts [format "power $workload: annotated %.2f%% of pins, total %.3f mW, macros %.3f mW by the SRAM views and %.1f mW assumed, logic %.3f mW" \
    $annotated_share $design_total $macro_tool $macro_assumed $logic]
