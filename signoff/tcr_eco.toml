include = "signoff/tcr.limits.toml"

# release 1.4: the RTL of release 1.3 with the patch in eco/, and a metal-only change of
# the release 1.3 layout, which make rebuilds from rtl/
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/tcr.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the clock gates' test enables move from the test_mode tree to the scan_en tree by wires and vias alone, with every cell in its place; the new ways to the moved pins and the branches that the test_mode tree loses lie on M1 to M7 (up to V6), and V7 to M9 carry only the power grid, which the ECO leaves as it was"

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

# hand-off views, committed and compared with the clean rebuild: the abstract and the pin
# order are release 1.3's, the timing views and constraints are release 1.4's own
[[rebuilt]]
committed = "views/tcr.lef"
built = "build/eco/views/tcr.lef"

[[rebuilt]]
committed = "views/1.4/tcr_ss.lib"
built = "build/eco/views/tcr_ss.lib"

[[rebuilt]]
committed = "views/1.4/tcr_ff.lib"
built = "build/eco/views/tcr_ff.lib"

[[rebuilt]]
committed = "views/1.4/tcr_func.sdc"
built = "build/eco/views/tcr_func.sdc"

[[rebuilt]]
committed = "views/1.4/tcr_shift.sdc"
built = "build/eco/views/tcr_shift.sdc"

[[rebuilt]]
committed = "views/tcr_pin_order.txt"
built = "build/eco/views/tcr_pin_order.txt"

# margins that the ECO keeps after extraction: hold at the fast corner and setup at the
# slow one, over both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# release 1.4: power within 1% of release 1.3's 49.465 mW, and the cell area of
# release 1.3 (8,886.54 um2), since no cell is added, removed or resized
[[goal]]
figure = "power_mw"
max = 49.96

[[goal]]
figure = "cell_area_um2"
min = 8886.53
max = 8886.55
