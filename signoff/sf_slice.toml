include = "signoff/sf_slice.limits.toml"
design = "designs/sf_slice.json"

[files]
synth = "build/sf_slice/synth.v"
odb = "build/sf_slice/final.odb"
gds = "build/sf_slice/final.gds"

# Port budgets
# Every slice port is registered at the slice's edge, so the top's side of each wire gets 0.6 ns of the period.
[[timing.port]]
name = "*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The tester drives and samples every port at half the shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sf_slice.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sf_slice.mbist.sdc"]

# Tag and pointer macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Table macros of the top
# The shared SRAM wrapper names them in branches that the slice's widths leave out.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, so the synthesized netlist leaves scan_in unread and scan_out low"
