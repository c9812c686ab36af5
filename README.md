# Waccamaw-SF

Waccamaw-SF is one snoop-filter cluster of a 64-core server processor, built in ASAP7 for 900 MHz at SS (0.63 V,
100 C). It tracks 16,384 cache lines for a pair of cores in four slices of 256 sets by 16 ways. Each entry points into a
shared table of 1,024 distinct 64-bit sharer vectors with reference counts. The slice `sf_slice` is hardened once and
placed four times; the top `sf_cluster` holds the pattern table, the crossbar, the ports, the IEEE 1149.1 TAP and the
memory BIST controller. There are 32 SRAM macros.

![Routed top](runs/sf_cluster_routed.png)

The design is **not signed off**. The RTL is frozen at commit 8ef3bef. The closing `make signoff` was started on an
empty build folder in a clean checkout and built slice run R6 and top run T4 to GDS with the ECO stage in the chain.
Its stage inputs are those of commit b0b766c and later (the ECO stage was corrected during the run and redone, see
`runs/slice_r6.rst`). The slice ends `SIGNOFF OPEN` with 27 checks passing and only slew open; the top ends
`SIGNOFF OPEN` with 24 checks passing and slack, clock slew, slew, levels and one bench goal open. Every miss stands in
`signoff/pending` with its figure and cause. Figures below come from R6 and T4 unless a row says otherwise, and the
sign-off figures are in `runs/signoff.csv`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, every mode, extracted | WNS >= 0 | +13.3 ps | R6, sign-off |
| slice hold at FF | WNS >= 0 | +12.3 ps | R6, sign-off |
| slice slew | 320 ps | 16 pins over at SS, worst 365.5 ps (open) | R6, sign-off |
| slice routing, DRC, LVS, parasitics, gate-level bench, clocks | clean | pass | R6, sign-off |
| slice IR drop at the MBIST load | 0.4% per rail | 0.168% | R6, sign-off |
| slice outline, utilization | 1.5:1 at 52% within 2 points, die 24,600 to 25,900 um2 | 194.4 x 129.6 um (25,194 um2), 52.1% routed | R6 |
| top setup at SS, extracted, on the slice's views | WNS >= 0 | -47.6 ps, 13 endpoints, table read to assembly (open) | T4, sign-off |
| top hold | WNS >= 0 | -10.1 ps at SS, -2.9 ps at FF, a scan input port (open) | T4, sign-off |
| top slew, clock slew at TT, port skew | 320 ps, 60 ps, 55.6 ps | 6 pins (worst 520.5 ps); 172 clock pins (worst 169.5 ps); 75.6 ps (open) | T4, sign-off |
| top routing, DRC, LVS, crossings, equiv, gate-level bench | clean | pass | T4, sign-off |
| top IR drop at the MBIST load, 20 um bumps on a 50 um checkerboard | 2.0% per rail | 1.62% | T4, sign-off |
| top outline | at most 140,000 um2, channels at most 12 um | 401.33 x 340.2 um (136,532 um2), channels 11.66 um | T4 |
| flat timing, both levels' netlists, one stitched SPEF | WNS >= 0 | setup -47.6 ps at SS, hold -3.0 ps, both at the top (open) | T4 with R6 |
| lookup latency | at most 9 cycles | 8 cycles | bench workload |
| throughput, one update in four | at least 0.98 requests a cycle | 0.995 (workload); 0.880 in the few-patterns run (open) | sign-off T4 |
| placed instances | planned 112,000 (corrected to 129,000 of function) | 4 x 32,382 + 50,860 = 180,388, of which 4 x 23,196 + 33,004 function | R6, T4 |
| SLVT share | at most 32% per level | slice 25.3%, top 19.8% | R6, T4 |
| M7 tracks kept free | one third | 33.3% (33 stripes) | T4 |
| scan chains | lengths within 2% | slice 930 to 931, top 1,355 to 1,357; 3 lockup latches in another Vt flavour than described (open) | R6, T4 |
| scan shift on final netlists | every chain | slice 4 and top 16 chains pass | R6, T4, `runs/test_final.rst` |
| four-state reset on final netlists | no control output unknown | passes | R6, T4 |
| BIST on the final top netlist, played from the delivered sequence | under 50,000 cycles, every covered fault class found | 36,118 cycles; 128 faults in all four macro types found with macro, address and element | T4, `runs/test_final.rst` |
| coverage | 90% of lines and branches | slice 100.0% / 99.1%, top 99.3% / 97.2% | R6, T4 sign-off |
| mutants | 85% of all, 70% in control, by the level's own bench | slice 28 / 30, 20 / 20; top 27 / 30, 16 / 20 | R6, T4 sign-off |

## What is closed and what is open

Closed: the specification, interface and review documents, the two Murphi models (`make model`, brought to the built
pipeline), the frozen RTL of both levels, the top-level bench with its reference model and a slice bench that is the
slice's own main bench, the constraints of every mode, and the flow from synthesis to GDS at both levels with scan swap
and stitching, clock trees, global and detailed routing, fill, a flavour-swap ECO stage, the final views and the GDS.
The slice meets timing, utilization, routing, DRC, LVS and IR. `make signoff` builds both levels, writes the bump feed
points, runs the sign-off of each, flat timing, the floorplan and test checks on the final databases and writes the
hand-off views.

Open (each with its figure in `signoff/pending`):
- Slice: 16 data pins over the slew limit behind BUFx2 drivers of long pipeline nets.
- Top: setup -47.6 ps on the table read path and hold -10.1 ps on a scan input port, from clock branches aimed with a
  clock wire model that suits the slice's leaves but overstates the top's trunks (`runs/top_t4.rst`); clock slew at
  the update engine's gated leaves; two clock gate enables over the slew limit; port register skew.
- The few-patterns bench run reaches 0.880 requests a cycle against 0.98, limited by table way 0's vector port; the
  RTL is frozen, so the cause stays.
- Three of the top's lockup latches were swapped to the SLVT flavour by repair, so the chain check fails on their
  cell name, though shift passes.
- The top's units are still placed by the placer alone; a regional placement was not tried.
- The output queues' storage beyond the bypass is proven unreachable and stays in the frozen RTL.
- No release was made. `signoff run --release` at sf_slice on R6's database ended `SIGNOFF FAIL`: 27 checks pass,
  electrical fails (a release excuses no pending row), and record failed because that checkout still held R4's
  recorded figures. The top's release run was not made.

## Tools

The project needs the machine's sign-off command `signoff`, and Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage at both levels, the slice through placement, the early sign-off runs and the floorplan checks |
| `make placed` | synthesis, floorplan, grid, scan swap and placement of both levels |
| `make slice-gds`, `make cluster-gds` | each level to GDS (the top on the routed slice's views) |
| `make signoff` | both levels from a clean checkout to GDS, their sign-off, flat timing, the checks on the final databases and the hand-off views |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDCs, chain descriptions and the BIST sequence in `build/handoff` |
| `make model` | the Murphi models (outside CI) |
| `make test` | the project's own test checks (chains, shift, reset X, BIST faults, SLVT) |

Build results go to `build/`, which may be a link to a cache folder.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (wrappers, collar), `slice/`, `top/` |
| `tb/`, `model/` | benches, macro models, reference model, Murphi models |
| `constraints/` | one SDC per mode and level |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/`, `tests/` | the project's own checks and their inputs |
| `designs/`, `signoff/` | sign-off configuration, locked limits, bump feed points, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | runs table, run records, sign-off figures and layout pictures |
