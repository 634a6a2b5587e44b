set out $env(POWER_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# the same libraries, cell choices and register policy as tools/synth.tcl
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_dont_use {*_ASAP7_75t_R}

read_rtl -top $env(TOP) {*}$env(POWER_RTL)
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}
read_sdc -read_dir $env(SDC_DIR) $env(SDC_FILE)
set_dont_touch [get_cells -hierarchical *u_icg]
set_layout_estimate -figures {latency 0 latency_growth 0}

# the ports as the workload run drove them, from its first clock
read_activity -scope $env(POWER_SCOPE) -clock clk $env(POWER_VCD)

synthesize
report_power > $out/power.txt
report_results -power > $out/results.txt
