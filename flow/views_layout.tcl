source [file dirname [info script]]/common.tcl

read_libraries {slow fast}
read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]
set views $::env(VIEWS_DIR)

# netlists
# The LVS netlist keeps every instance and the supply connections. The other leaves out
# taps, decaps and fill, which have no function, for equivalence and timing.
write_verilog -include_pwr_gnd $views/${top}_lvs.v
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/$top.v

# parasitics
# The platform's rules hold a single model, so every corner's file comes from the same
# extraction. Trial views of an unrouted database pass -allow_connection_faults in
# VIEWS_EXTRACT_OPTIONS.
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(VIEWS_EXTRACT_OPTIONS)
foreach corner $::env(VIEW_CORNERS) {
    write_spef $views/${top}_$corner.spef
}

# constraints as used
# The port budgets name the register nearest the tree's mean arrival, which needs the
# parasitics in place before the constraints are read.
read_spef $views/${top}_[lindex $::env(VIEW_CORNERS) 0].spef
set ::clock_tree_built [expr {$::env(VIEWS_CLOCKS) eq "propagated"}]
read_modes

# The written files give ps and fF without a units line, so the line of the source
# constraints is put back at their head.
foreach mode {func shift} {
    set file $views/${top}_$mode.sdc
    write_sdc -mode $mode $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts $channel "set_units -time ps -capacitance fF"
    puts -nonewline $channel $text
    close $channel
}
