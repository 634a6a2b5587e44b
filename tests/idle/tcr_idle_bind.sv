bind tcr_clock_gate tcr_idle_gate_check u_idle_check (.*);
