source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage detail_place {slow fast}
set_mode func
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at 51 ohm/um. The trunks are routed on M5 and
# above, which has 19.
set_wire_rc -clock -layer M5

# tree
# Each bank's SRAMs hang behind its own clock gate (u_sram_gate), so the tree builder
# sees them as sinks of that gate and balances them with the registers. No separate
# macro tree is formed, and the macro clock pins stay connected.
# The srams' inputs need 50 ps of hold, and the registers that drive them sit one leaf
# away, so the srams are clocked ahead of the registers. Their read data gains the same
# time, which the read register has to spare.
set_clock_latency -$::env(SRAM_CLOCK_ADVANCE) [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
clock_tree_synthesis {*}$::env(CTS_LATENCY_ARGS) -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW)

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_modes

# scan order by leaf, ahead of any repair on the scan nets
estimate_parasitics -placement
source [file dirname [info script]]/scan_order.tcl

# repair at both corners in both modes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# slack beyond the margin goes to smaller and slower cells, before hold is repaired
repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring

if {[catch {check_placement -verbose -report_file_name [report_file cts_placement.rpt]} message]} {
    fail "placement: $message"
}

# reports
estimate_parasitics -placement
slack_report cts
vt_report cts
set missed [clock_report cts]
if {[llength $missed]} {
    fail "clock tree: [join $missed {, }]"
}

save_stage cts
