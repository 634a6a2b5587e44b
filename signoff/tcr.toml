include = "signoff/tcr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tcr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
