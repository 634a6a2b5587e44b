include = "signoff/tcr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tcr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# releases 1.2 and 1.3 are laid out anew from their RTL at the pins, pin order and
# outline of release 1.0, which release 1.1 kept; that layout is rebuilt from its own
# commit
[frozen]
start = "build/release-1.0/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/tcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan ports in functional mode: the tightest budget of the core's own ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# shift mode: the tester's budget, half the 10 ns shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis; scan_en is 0 in functional use"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the pclk tree to the clk tree, and where it steps from one leaf of a clock tree to another"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.x_cfg_req", "u_apb_regs.x_core_down_ack", "u_apb_regs.x_snap_req", "u_core_regs.x_cfg_ack", "u_core_regs.x_cfg_need", "u_core_regs.x_core_down", "u_core_regs.x_snap_ack"]
reason = "request and acknowledge levels of the configuration, snapshot and core-reset handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.release_sync", "u_core_reset.reset_stage"]
reason = "the core reset pin clears the two-flop reset synchronizer asynchronously; the two plain flops after it give the logic reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset.release_sync", "u_apb_reset.reset_stage"]
reason = "the APB reset pin clears the two-flop reset synchronizer asynchronously; the two plain flops after it give the logic reset"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.rst"]
reason = "the APB logic reset reaches the core only through a two-flop synchronizer, which tells the core that the APB side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.x_cfg_seamless", "u_apb_regs.x_cfg_lod_offset", "u_apb_regs.x_cfg_clear"]
to = ["u_core_regs.cfg_seamless", "u_core_regs.cfg_lod_offset", "u_core_regs.err"]
reason = "configuration held on the APB side from before the request rises until the acknowledge returns; the core loads it on the edge of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.x_snap_err", "u_core_regs.x_snap_idle", "u_core_regs.x_snap_quads", "u_core_regs.x_snap_replays", "u_core_regs.x_snap_stalls", "u_core_regs.x_snap_wq_empty"]
to = ["u_apb_regs.apb_prdata"]
reason = "snapshot held in the core from its acknowledge until the request falls; the APB side loads it on the edge of its synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB byte address bits, the protection bits, and the write data and strobes of bits that no register holds are ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["coef_data[107]", "coef_data[108]", "coef_data[109]", "coef_data[110]", "coef_data[111]", "coef_data[112]", "coef_data[113]", "coef_data[114]", "coef_data[115]", "coef_data[116]", "coef_data[117]", "coef_data[118]", "coef_data[119]", "coef_data[120]", "coef_data[121]", "coef_data[122]", "coef_data[123]", "coef_data[124]", "coef_data[125]", "coef_data[126]", "coef_data[127]"]
reason = "reserved bits of a coefficient write, ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]"]
reason = "the four lowest bits of lod_bias lie below every other term of the LOD sum and below the result's 3 fraction bits, so they never change a result"

# hand-off views, committed and compared with the clean rebuild
[[rebuilt]]
committed = "views/tcr.lef"
built = "build/views/tcr.lef"

[[rebuilt]]
committed = "views/tcr_ss.lib"
built = "build/views/tcr_ss.lib"

[[rebuilt]]
committed = "views/tcr_ff.lib"
built = "build/views/tcr_ff.lib"

[[rebuilt]]
committed = "views/tcr_func.sdc"
built = "build/views/tcr_func.sdc"

[[rebuilt]]
committed = "views/tcr_shift.sdc"
built = "build/views/tcr_shift.sdc"

[[rebuilt]]
committed = "views/tcr_pin_order.txt"
built = "build/views/tcr_pin_order.txt"

# margins that the ECO keeps after extraction: hold at the fast corner and setup at the
# slow one, over both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# release 1.3: power on the workload at TT at most release 1.2's 60.2 mW less a tenth of
# its 29.2 mW of logic, and cell area no larger than release 1.2's
[[goal]]
figure = "power_mw"
max = 57.2

[[goal]]
figure = "cell_area_um2"
max = 9469.2
