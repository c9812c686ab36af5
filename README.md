# Waccamaw-SF

Waccamaw-SF is one snoop-filter cluster of a 64-core server processor, built in ASAP7 for 900 MHz at SS (0.63 V,
100 C). It tracks 16,384 cache lines for a pair of cores in four slices of 256 sets by 16 ways. Each entry points into a
shared table of 1,024 distinct 64-bit sharer vectors with reference counts. The slice `sf_slice` is hardened once and
placed four times; the top `sf_cluster` holds the pattern table, the crossbar, the ports, the IEEE 1149.1 TAP and the
memory BIST controller. There are 32 SRAM macros.

![Routed top](runs/sf_cluster_routed.png)

The design is **not signed off**. The RTL is frozen at commit 8ef3bef. The closing `make signoff` was started on an
empty build folder in a clean checkout of commit e4b6cc3 and built slice run R7 and top run T5 to GDS with the ECO stage
in the chain. The top's stages were restarted at commits f4fa336 and 05171f8 as its own flow files changed, and the
slice's stages were reused, since their inputs had not changed. Every stage's inputs equal those of commit 7cb27c9
(`runs/slice_r7.rst`, `runs/top_t5.rst`). The sign-off runs inside it ended `SIGNOFF FAIL` at both levels: slack is
open at both, and electrical and levels failed only because the pending rows then still described R6 and T4. The rows
now in `signoff/pending` give every miss its figure and cause. With them, the slice's sign-off run again on R7's
databases ended `SIGNOFF OPEN` with 27 checks passing and only slack open; the top's was not run again. Figures below
come from R7 and T5 unless a row says otherwise, and the sign-off figures are in `runs/signoff.csv`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, every mode, extracted | WNS >= 0 | -30.4 ps, 270 endpoints, tag compare and hold queue (open) | R7, sign-off |
| slice hold at FF | WNS >= 0 | +14.3 ps | R7, sign-off |
| slice slew, clock slew at TT | 320 ps, 60 ps | none over; 40.4 ps | R7, sign-off |
| slice routing, DRC, LVS, parasitics, gate-level bench, clocks | clean | pass | R7, sign-off |
| slice IR drop at the MBIST load | 0.4% per rail | 0.168% | R7, sign-off |
| slice outline, utilization | 1.5:1 at 52% within 2 points, die 24,600 to 25,900 um2 | 194.4 x 129.6 um (25,194 um2), 52.2% routed | R7 |
| top setup at SS, extracted, on the slice's views | WNS >= 0 | -10.7 ps, 2 endpoints, update engine clock gate enable (open) | T5, sign-off |
| top hold | WNS >= 0 | -5.1 ps at FF, 5 endpoints, update engine scan inputs (open); met at SS | T5, sign-off |
| top slew, clock slew at TT, port skew | 320 ps, 60 ps, 55.6 ps | none over; 6 clock pins (worst 72.3 ps, open); 37.9 ps | T5, sign-off |
| top routing, DRC, LVS, crossings, equiv, gate-level bench | clean | pass | T5, sign-off |
| top IR drop at the MBIST load, 20 um bumps on a 50 um checkerboard | 2.0% per rail | 1.62% | T5, sign-off |
| top outline | at most 140,000 um2, channels at most 12 um | 401.33 x 340.2 um (136,532 um2), channels 11.66 um | T5 |
| flat timing, both levels' netlists, one stitched SPEF | WNS >= 0 | setup -30.3 ps at SS (the slices'), hold -5.1 ps at FF (the top's) (open) | T5 with R7 |
| lookup latency | at most 9 cycles | 8 cycles | bench workload |
| throughput, one update in four | at least 0.98 requests a cycle | 0.995 (workload); 0.880 in the few-patterns run (open) | sign-off T5 |
| placed instances | planned 112,000 (corrected to 129,000 of function) | 4 x 32,498 + 49,438 = 179,430 | R7, T5 |
| SLVT share | at most 32% per level | slice 24.0%, top 19.8% | R7, T5 |
| M7 tracks kept free | one third | 33.3% (33 stripes) | T5 |
| scan chains | lengths within 2% | slice 930 to 931, top 1,355 to 1,357, lockup latches as described | R7, T5 |
| coverage | 90% of lines and branches | slice 100.0% / 99.1%, top 99.3% / 97.2% | R7, T5 sign-off |
| mutants | 85% of all, 70% in control, by the level's own bench | slice 28 / 30, 20 / 20; top 28 / 30, 18 / 20 | R7, T5 sign-off |
| scan shift on final netlists | every chain | slice 4 and top 16 chains pass | R7, T5, `runs/test_final.rst` |
| four-state reset on final netlists | no control output unknown | passes | R7, T5 |
| BIST on the final top netlist, played from the delivered sequence | under 50,000 cycles, every covered fault class found | 36,118 cycles; 130 faults in 9 runs found in their own macro's log or missed as expected | T5, `runs/test_final.rst` |

## What is closed and what is open

Closed: the specification, interface and review documents, the two Murphi models (`make model`, brought to the built
pipeline), the frozen RTL of both levels, the top-level bench with its reference model and a slice bench that is the
slice's own main bench, the constraints of every mode, and the flow from synthesis to GDS at both levels with scan swap
and stitching, clock trees, global and detailed routing, fill, a flavour-swap ECO stage, the final views and the GDS.
Both levels meet slew, utilization, routing, DRC, LVS and IR, and the top meets port skew. `make signoff` builds both
levels, writes the bump feed points, runs the sign-off of each, flat timing, the floorplan and test checks on the final
databases and writes the hand-off views.

Open (each with its figure in `signoff/pending`):
- Slice setup -30.4 ps. Global-route repair, which R6 closed from the same tree database but for three tie nets, ended
  at -86.4 ps, and the flavour swaps recovered 68 ps. The cause of the lost convergence is not established
  (`runs/slice_r7.rst`).
- Top setup -10.7 ps and hold -5.1 ps at FF in the update engine, after the last slew repair at global route routed
  every net again and undid the timing rounds. Trial X2 without that repair met setup at the ECO stage but was not
  signed off (`runs/top_t5.rst`).
- Top clock slew at TT: 6 pins of the assembly's update gate at 72.3 ps (172 pins at 169.5 ps in T4).
- The few-patterns bench run reaches 0.880 requests a cycle against 0.98, limited by table way 0's vector port; the
  RTL is frozen, so the cause stays.
- Mutants 2, 8 and 109 of the top's draw survive (design review V11).
- The top's units are still placed by the placer alone; a regional placement was not tried.
- The output queues' storage beyond the bypass is proven unreachable and stays in the frozen RTL.
- No release was made, since neither level is signed off.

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
