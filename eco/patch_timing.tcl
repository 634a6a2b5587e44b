source $::env(FLOW_SCRIPTS)/common.tcl

# Slack at the nets that the patch drives anew, read on a final database with its own
# extraction, one mode and corner a session as sign-off reads them.
set corner $::env(CORNER)
set mode $::env(MODE)
load_stage final [list $corner]
set ::clock_tree_built 1
read_spef $::env(RESULTS)/final.spef
read_constraints [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
read_spef $::env(RESULTS)/final.spef

set block [ord::get_db_block]
foreach name $::env(PATCH_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    set pin [get_pins $driver]
    puts [format "patch timing %s %s %s driven by %s: setup %.1f ps, hold %.1f ps" $mode $corner $name $driver \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
