include = ["signoff/sf_cluster.limits.toml", "signoff/sf_cluster.bumps.toml"]
design = "designs/sf_cluster.json"
# The flat view of the top holds about 160,000 instances, so each tool gets twice its time.
patience = 2

# The slice's views; CI points this at its own placed slice with -D
[vars]
slice_build = "build/sf_slice"

[files]
synth = "build/sf_cluster/synth.v"
odb = "build/sf_cluster/final.odb"
gds = "build/sf_cluster/final.gds"

# Port budgets beyond the specification's
# In shift the tester drives and samples every port but the TAP's at half the period.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "snp_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# At speed the scan inputs keep half the clk period. scan_out is sampled only in shift, so at speed it has only
# to settle within the period; its output budget is a tenth of the period, since a budget of 0 fails the sdc check.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.111]

# Throughput with few distinct patterns
# The patterns run reads three vectors that lie in three table ways, with one update in four, and prints its
# worst 250-cycle window, held here to the specification's rate. Patterns in one way are not covered by it.
[[goal]]
figure = "bench_few_patterns_window_req_per_cycle"
min = 0.98

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sf_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_cluster.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sf_cluster.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sf_cluster.mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/sf_cluster.tap.sdc"]

# Table macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Slice macros, inside the hardened slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Hardened slice
[[macro]]
name = "sf_slice"
lef = "$slice_build/sf_slice.lef"
gds = "$slice_build/final.gds"
lib = { slow = "$slice_build/sf_slice.SS.lib", typical = "$slice_build/sf_slice.TT.lib", fast = "$slice_build/sf_slice.FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, so the synthesized netlist leaves scan_in unread and scan_out low"

[[inserted]]
hold = { "u_slice*/scan_in*" = 0 }
ports = []
stage = "layout"
reason = "stitching joins each slice's scan inputs to the top's chain segments after placement, where the synthesized netlist ties them low. A slice reads scan_in only while scan_en is high, as its own sign-off shows"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock branch to another"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n reaches only the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP asynchronously, and trst_n is released with TMS high, so the controller stays in Test-Logic-Reset whichever tck edge meets the release"

# TAP and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_bridge*command_request", "u_tap_bridge*status_request"]
reason = "four-phase requests from the TAP side into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_bridge*command_ack", "u_tap_bridge*status_ack"]
reason = "four-phase acknowledges from the core side into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["command_data"]
reason = "the TAP loads the command word on the tck edge that raises the command request. The core takes the word only through the control and setting clock gates that command_fire opens, on the clk edge after the synchronized request rises. The word changes again no earlier than the next Update-DR, four tck cycles later"

[[crossing]]
scheme = "qualified"
from = ["status_data"]
reason = "the status snapshot is copied on the clk edge that raises the status acknowledge, and not again until the request has fallen and risen. The TAP captures it only while its request and the synchronized acknowledge are both high"
