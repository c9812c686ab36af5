# sf_cluster: the specification's limits for the cluster top
kind = "block"
kit = "asap7"

# Twice the top's own planned 16,000 instances
cells = 32000

# 3% per rail at 1.25 times the MBIST load is 2.4% at that load; the top's share
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# IR load: MBIST on every macro, each macro 1.6 mW, at SS
[power]
mode = "mbist"
corner = "SS"
workload = "test=mbist"
macro_mw.fakeram_256x64 = 1.6
macro_mw.fakeram7_256x32 = 1.6

# Core clock: 900 MHz, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# TAP clock: 50 MHz, asynchronous to clk
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.033]

# Request channel from the home agent
[[timing.port]]
name = "req_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Response to the home agent
[[timing.port]]
name = "rsp_*"
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Snoop channel to the mesh stop
[[timing.port]]
name = "snp_*"
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# TAP data ports
[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_req_per_cycle"
min = 0.98

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 9

# Outline at RTL freeze: four slices of at most 25,900 um2 at 1.5:1, 12 um channels and the table spine.
[[goal]]
figure = "die_area_um2"
max = 140000
