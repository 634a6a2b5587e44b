source [file dirname [info script]]/common.tcl

read_libraries $::env(VIEW_ROLE)
read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set spef $views/${top}_$corner.spef

# The constraints set port loads after the parasitics are in, and a load set later is
# timed wrongly until the parasitics are read again.
read_spef $spef
set ::clock_tree_built [expr {$::env(VIEWS_CLOCKS) eq "propagated"}]
read_constraints $::env(VIEW_SDC)
read_spef $spef

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
