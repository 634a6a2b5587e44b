set_units -time ps -capacitance fF

# clocks
# the tester drives one shift clock into both clock ports
create_clock -name scan_clk -period 10000 [get_ports {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# shift mode: reset synchronizers bypassed, srams disabled
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes its scan input, every clock gate open
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan chains, at half the shift period
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, at the same half period
set functional_in [get_ports {req_valid req_data[*] coef_valid coef_data[*] res_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set functional_out [get_ports {req_ready coef_ready res_valid res_data[*] apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 5000 $functional_in
set_input_delay {*}$outside -min 0 $functional_in
set_output_delay {*}$outside -max 5000 $functional_out
set_output_delay {*}$outside -min 0 $functional_out

# resets
# with test_mode set, rst_n and presetn reach the logic resets through the bypass: bound the wire, since no clock launches them
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous reset has no launch edge to hold against
set_false_path -hold -from [get_ports {rst_n presetn}]
