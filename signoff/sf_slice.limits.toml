# sf_slice: the specification's limits for the slice partition
kind = "block"
kit = "asap7"

# Twice the slice's planned 24,000 instances
cells = 48000

# 3% per rail at 1.25 times the MBIST load is 2.4% at that load; the slice's share
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

# IR load: MBIST on every macro, each macro 1.6 mW, at SS
[power]
mode = "mbist"
corner = "SS"
workload = "test=mbist"
macro_mw.fakeram_256x128 = 1.6

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Outline at RTL freeze: 6 tag and pointer macros (8,427 um2) and about 4,500 um2 of cells and taps
# at 52% utilization, 1.5:1, give a die near 25,200 um2; the range allows 52% within about 1.5 points.
[[goal]]
figure = "die_area_um2"
min = 24600
max = 25900
