{
  "top": "tcr",
  "files": [
    "rtl/tcr_pkg.sv",
    "rtl/tcr_reset_sync.sv",
    "rtl/tcr_sync.sv",
    "rtl/tcr_clock_gate.sv",
    "rtl/tcr_sram_256x64.sv",
    "rtl/tcr_sram_256x32.sv",
    "rtl/tcr_req_port.sv",
    "rtl/tcr_sequencer.sv",
    "rtl/tcr_write_path.sv",
    "rtl/tcr_bank_station.sv",
    "rtl/tcr_crossbar.sv",
    "rtl/tcr_operand_buffer.sv",
    "rtl/tcr_plane_iter.sv",
    "rtl/tcr_cube_front.sv",
    "rtl/tcr_replay.sv",
    "rtl/tcr_recip.sv",
    "rtl/tcr_fp_mul.sv",
    "rtl/tcr_cube_back.sv",
    "rtl/tcr_quad_collect.sv",
    "rtl/tcr_lod.sv",
    "rtl/tcr_datapath.sv",
    "rtl/tcr_east_port.sv",
    "rtl/tcr_apb_regs.sv",
    "rtl/tcr_core_regs.sv",
    "rtl/tcr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tcr_tb",
    "files": ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/tcr_model_pkg.sv", "tb/tcr_tb_pkg.sv", "tb/tcr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=modes", "+test=cube", "+test=backpressure", "+test=stall_random", "+test=ordering", "+test=core_reset", "+test=apb_reset", "+test=apb", "+test=snapshot_reset", "+test=special,projective_exact", "+test=workload", "+test=random +seed=1"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tcr_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tcr_func.sdc"]},
  "goal": {"figure": "quad_clocks_times_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
