source [file dirname [info script]]/common.tcl

load_stage $::env(STAGE)

# taps and fill have no function, so the netlist for equivalence leaves them out
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS)/$::env(STAGE).v
