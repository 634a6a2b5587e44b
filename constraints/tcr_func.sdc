set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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

# functional mode: scan off, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west, quad requests
set request_in [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 320 $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max 320 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# north, coefficient writes
set coefficient_in [get_ports {coef_valid coef_data[*]}]
set_input_delay {*}$outside -max 455 $coefficient_in
set_input_delay {*}$outside -min 0 $coefficient_in
set_output_delay {*}$outside -max 455 [get_ports coef_ready]
set_output_delay {*}$outside -min 0 [get_ports coef_ready]

# east, resolved quads
set result_out [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max 365 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 365 $result_out
set_output_delay {*}$outside -min 0 $result_out

# south, scan chains at the tightest budget of the core ports
set_input_delay {*}$outside -max 320 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 320 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# south, apb on pclk
set outside [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 5000 $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max 5000 $apb_out
set_output_delay {*}$outside -min 0 $apb_out

# resets
# rst_n and presetn assert asynchronously at the synchronizers' clear pins: bound the wire, since no clock launches them
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous reset has no launch edge to hold against
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# clk to pclk goes through two-flop synchronizers or held handshake data: bound the skew between bits to one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk likewise, for the configuration handshake and its held registers
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the asynchronous capture has no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the asynchronous capture has no hold relation between the two clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
