# Waccamaw-SF

Waccamaw-SF is one snoop-filter cluster of a 64-core server processor, built in ASAP7 for 900 MHz at SS (0.63 V,
100 C). It tracks 16,384 cache lines for a pair of cores in four slices of 256 sets by 16 ways. Each entry points into a
shared table of 1,024 distinct 64-bit sharer vectors with reference counts. The slice `sf_slice` is hardened once and
placed four times; the top `sf_cluster` holds the pattern table, the crossbar, the ports, the IEEE 1149.1 TAP and the
memory BIST controller. There are 32 SRAM macros.

![Routed top](runs/sf_cluster_routed.png)

The slice `sf_slice` is **signed off** (`SIGNOFF PASS sf_slice`, slice run R10), and its release run passes
(`signoff run --release`). The top `sf_cluster` is **not signed off**: its sign-off ends `SIGNOFF OPEN sf_cluster`
(top run T8), with every timing, clock, layout, bench and test check passing and one goal open, the few-patterns
bench run's rate (0.880 requests a cycle against 0.98), whose cause is in the frozen RTL. The RTL is frozen at commit
8ef3bef.

The figures below come from one `make signoff` at commit 3d93e49 (the flow of the ECO stage's clock skew step,
clock-slew moves and port repeaters along the channels), run in the build folder of the earlier closing runs, which had
been built from an empty folder in a clean checkout of commit e4b6cc3 (`runs/slice_r7.rst`). Make redid, by content
hash, the stages whose inputs changed: the slice from its ECO stage (R10, its earlier stages R7's) and the top from
its floorplan (T8, on R10's views). Later commits change only records, documents and `signoff/pending`. In that make,
each level's own sign-off failed only on a pending row that its run had made stale (the slice's and the top's setup
rows, written for R9 and T7); with the rows removed, the same sign-off commands run by hand in the main checkout on the
same databases gave the verdicts above (`runs/slice_r10.rst`, `runs/top_t8.rst`). Flat timing, the floorplan checks,
the test checks on the final netlists and the hand-off ran in that make. The hand-off was then built again with the
runs named (`make handoff HANDOFF_RUNS="sf_slice=R10 sf_cluster=T8"`), after the top's second sign-off had written the
report that its IR table reads; `doc/handoff` holds its notes.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, every mode, extracted | WNS >= 0 | +5.5 ps (tag macro 0 into pipeline stage 5) | R10, sign-off |
| slice hold at FF | WNS >= 0 | +13.3 ps | R10, sign-off |
| slice slew, clock slew at TT | 320 ps, 60 ps | none over; 40.4 ps | R10, sign-off |
| slice routing, DRC, LVS, parasitics, gate-level bench, clocks | clean | pass | R10, sign-off |
| slice IR drop at the MBIST load | 0.4% per rail | 0.168% | R10, sign-off |
| slice outline, utilization | 1.5:1 at 52% within 2 points, die 24,600 to 25,900 um2 | 194.4 x 129.6 um (25,194 um2), 52.2% routed | R10 |
| top setup at SS, extracted, on the slice's views | WNS >= 0 | +7.8 ps internal (update engine flag gate enable); output +2.9 ps at scan_out[12] | T8, sign-off |
| top hold | WNS >= 0 | +2.4 ps at FF | T8, sign-off |
| top slew, clock slew at TT, port skew | 320 ps, 60 ps, 55.6 ps | none over; 50.3 ps; 48.4 ps | T8, sign-off |
| top routing, DRC, LVS, crossings, equiv, gate-level bench | clean | pass | T8, sign-off |
| top IR drop at the MBIST load, 20 um bumps on a 50 um checkerboard | 2.0% per rail | 1.61% | T8, sign-off |
| top outline | at most 140,000 um2, channels at most 12 um | 401.33 x 340.2 um (136,532 um2), channels 11.66 um | T8 |
| flat timing, both levels' netlists, one stitched SPEF | WNS >= 0 | met in func, shift, capture and mbist at SS and FF | T8 with R10, `make signoff` |
| lookup latency | at most 9 cycles | 8 cycles | bench workload |
| throughput, one update in four | at least 0.98 requests a cycle | 0.995 (workload); 0.880 in the few-patterns run (open) | sign-off T8 |
| placed instances | planned 112,000 (corrected to 129,000 of function) | 4 x 32,499 + 49,296 = 179,292 | R10, T8 |
| SLVT share | at most 32% per level | slice 23.6%, top 19.7% | R10, T8, `make test` on the final netlists |
| M7 tracks kept free | one third | 33.3% (33 stripes) | T8 |
| scan chains | lengths within 2% | slice 930 to 931, top 1,355 to 1,357, lockup latches as described | R10, T8 |
| coverage | 90% of lines and branches | slice 100.0% / 99.1%, top 99.3% / 97.2% | R10, T8 sign-off |
| mutants | 85% of all, 70% in control, by the level's own bench | slice 28 / 30, 20 / 20; top 28 / 30, 18 / 20 | R10, T8 sign-off |
| scan shift on final netlists | every chain | slice 4 and top 16 chains pass | R10, T8, `runs/test_final.rst` |
| four-state reset on final netlists | no control output unknown | passes | R10, T8 |
| BIST on the final top netlist, played from the delivered sequence | under 50,000 cycles, every covered fault class found | 36,118 cycles; 130 faults in 9 runs found in their own macro's log or missed as expected | T8, `runs/test_final.rst` |
| release bars (`signoff run --release`) | nothing open | slice PASS (29 passed); top FAIL (29 passed, failed: goals, the few-patterns rate) | R10, T8 |

## What is closed and what is open

Closed: the specification, interface and review documents, the two Murphi models (`make model`, brought to the built
pipeline), the frozen RTL of both levels, the top-level bench with its reference model and a slice bench that is the
slice's own main bench, the constraints of every mode, and the flow from synthesis to GDS at both levels with scan swap
and stitching, clock trees, global and detailed routing, fill, an ECO stage (flavour swaps and hold buffers, with the
new cells legalized and routed; clock skew moves of failing registers, clock-slew moves and port repeaters), the final
views and the GDS. Both levels meet setup, hold, slew, clock slew, utilization, routing, DRC, LVS and IR, the top meets
port skew, and flat timing is met. `make signoff` builds both levels, writes the bump feed points,
runs the sign-off of each, flat timing, the floorplan and test checks on the final databases and writes the hand-off
views.

Open (each with its figure in `signoff/pending`, or with its reason here):
- The few-patterns bench run reaches 0.880 requests a cycle against 0.98, limited by table way 0's vector port; the
  RTL is frozen, so the cause stays. It is the only open item of the top's sign-off, and it fails the top's release
  run, so no release 1.0 of the cluster was made; the slice's release run passes.
- Mutants 2, 8 and 109 of the top's draw survive (design review V11); 109 is argued there to change no output that the
  interface defines, without a proof that the sign-off accepts, and 2 and 8 are neither caught nor proven.
- The top's units are still placed by the placer alone; a regional placement was not tried.
- The output queues' storage beyond the bypass is proven unreachable and stays in the frozen RTL.
- The closing `make signoff` ran in a build folder whose earlier stages were built from empty at an earlier commit with
  the same stage inputs, not in an empty build folder; its two level sign-offs failed on stale pending rows and were
  run again by hand once the rows were removed (above).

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
