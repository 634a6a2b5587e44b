bind tcr_core_regs tcr_core_crossing_check u_crossing_check (.*);

bind tcr_apb_regs tcr_apb_crossing_check u_crossing_check (
  .*,
  .snapshot_load((state == ACCESS_SNAPSHOT) & snap_done & ~core_in_reset)
);
