# Waccamaw-SF

Waccamaw-SF is one snoop-filter cluster of a 64-core server processor, built in ASAP7 for 900 MHz at SS (0.63 V,
100 C). It tracks 16,384 cache lines for a pair of cores in four slices of 256 sets by 16 ways. Each entry points into a
shared table of 1,024 distinct 64-bit sharer vectors with reference counts. The slice `sf_slice` is hardened once and
placed four times; the top `sf_cluster` holds the pattern table, the crossbar, the ports, the IEEE 1149.1 TAP and the
memory BIST controller. There are 32 SRAM macros.

![Routed top](runs/sf_cluster_routed.png)

The design is **not signed off**. The RTL is frozen at commit 8ef3bef. The latest `make signoff` ran at commit
1ba067e (ECO stage with clock skew edits, port repeaters and a second swap pass) in the build folder of the earlier
closing run, redoing the stages whose inputs changed: the slice's ECO onward (slice run R9, earlier stages R7's) and
the whole top (top run T7). Results of that run (records `runs/slice_r9.rst` and `runs/top_t7.rst`; the tables below
still show R8/T6 where not stated here):
- Slice R9: `SIGNOFF OPEN sf_slice`, 27 passed, open slack: setup -25.7 ps, 259 endpoints, all from the second hold
  queue pointer register `u_hold_queue/_7999_` (the ECO moved only the worst one, `_7998_`, since it read only the
  worst path of each endpoint); the stage 5 path closed with one clock buffer; hold +3.9 ps.
- Top T7: `SIGNOFF FAIL sf_cluster`, 25 passed; internal setup met (flag gate path closed by the ECO); open output
  setup -15.6 ps at scan_out[12] (2 of 149 port endpoints) after the repeaters; **failed clocks**: clock slew
  61.2 ps at TT at one pin (u_table/u_update/_13688_/CLK, limit 60 ps), a payload register 34 um from its leaf
  buffer, where the leaf's other twelve registers stand within 15 um (not the flag gate's branch, as an earlier
  version of this paragraph said; `runs/top_t7.rst`); hold +1.1 ps; levels (slice) and goals (few-patterns) open.
- Flat timing: setup -25.7 ps at SS in func, capture, mbist and tap (the slices'), hold met. Floorplan checks, shift of
  the 4 + 16 chains, four-state reset and BIST (36,118 cycles, 130 faults in 9 runs as expected) pass on the final
  netlists, and the hand-off was rebuilt (`make signoff` log; the make failed only at signoff-cluster and flat-timing).
  The "Open" list below still describes R8/T6.
- Trial X6 (`runs/trials/x6_eco_skew.patch`, not in the flow): the ECO reads every failing start point from output
  slack and takes single-fanout delay-buffer runs out from the bottom; on R8's filled slice its ECO reading ended at
  -15.9 ps at one endpoint (tag macro 0 into stage 5, whose later clock the hold margin refused). Not signed off.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, every mode, extracted | WNS >= 0 | -26.3 ps, 268 endpoints, all from one hold queue pointer register (open); trials X3 -16.0 ps at 1 endpoint, X5 +4.7 ps | R8, sign-off |
| slice hold at FF | WNS >= 0 | +14.3 ps | R8, sign-off |
| slice slew, clock slew at TT | 320 ps, 60 ps | none over; 40.4 ps | R8, sign-off |
| slice routing, DRC, LVS, parasitics, gate-level bench, clocks | clean | pass | R8, sign-off |
| slice IR drop at the MBIST load | 0.4% per rail | 0.168% | R8, sign-off |
| slice outline, utilization | 1.5:1 at 52% within 2 points, die 24,600 to 25,900 um2 | 194.4 x 129.6 um (25,194 um2), 52.2% routed | R8 |
| top setup at SS, extracted, on the slice's views | WNS >= 0 | -14.2 ps, 2 endpoints, update engine flag gate enable; output setup -11.0 ps at scan_out[4] (open) | T6, sign-off |
| top hold | WNS >= 0 | +10.2 ps at FF | T6, sign-off |
| top slew, clock slew at TT, port skew | 320 ps, 60 ps, 55.6 ps | none over; 53.5 ps; 38.0 ps | T6, sign-off |
| top routing, DRC, LVS, crossings, equiv, gate-level bench | clean | pass | T6, sign-off |
| top IR drop at the MBIST load, 20 um bumps on a 50 um checkerboard | 2.0% per rail | 1.61% | T6, sign-off |
| top outline | at most 140,000 um2, channels at most 12 um | 401.33 x 340.2 um (136,532 um2), channels 11.66 um | T6 |
| flat timing, both levels' netlists, one stitched SPEF | WNS >= 0 | setup -26.3 ps at SS (the slices'), hold met (open) | T6 with R8 |
| lookup latency | at most 9 cycles | 8 cycles | bench workload |
| throughput, one update in four | at least 0.98 requests a cycle | 0.995 (workload); 0.880 in the few-patterns run (open) | sign-off T6 |
| placed instances | planned 112,000 (corrected to 129,000 of function) | 4 x 32,498 + 49,356 = 179,348 | R8, T6 |
| SLVT share | at most 32% per level | slice 23.6%, top 19.8% | R8, T6 |
| M7 tracks kept free | one third | 33.3% (33 stripes) | T6 |
| scan chains | lengths within 2% | slice 930 to 931, top 1,355 to 1,357, lockup latches as described | R8, T6 |
| coverage | 90% of lines and branches | slice 100.0% / 99.1%, top 99.3% / 97.2% | R8, T6 sign-off |
| mutants | 85% of all, 70% in control, by the level's own bench | slice 28 / 30, 20 / 20; top 28 / 30, 18 / 20 | R8, T6 sign-off |
| scan shift on final netlists | every chain | slice 4 and top 16 chains pass | R8, T6, `runs/test_final.rst` |
| four-state reset on final netlists | no control output unknown | passes | R8, T6 |
| BIST on the final top netlist, played from the delivered sequence | under 50,000 cycles, every covered fault class found | 36,118 cycles; 130 faults in 9 runs found in their own macro's log or missed as expected | T6, `runs/test_final.rst` |

## What is closed and what is open

Closed: the specification, interface and review documents, the two Murphi models (`make model`, brought to the built
pipeline), the frozen RTL of both levels, the top-level bench with its reference model and a slice bench that is the
slice's own main bench, the constraints of every mode, and the flow from synthesis to GDS at both levels with scan swap
and stitching, clock trees, global and detailed routing, fill, an ECO stage (flavour swaps and hold buffers, with the
new cells legalized and routed), the final views and the GDS. Both levels meet hold, slew, clock slew, utilization,
routing, DRC, LVS and IR, and the top meets port skew. `make signoff` builds both levels, writes the bump feed points,
runs the sign-off of each, flat timing, the floorplan and test checks on the final databases and writes the hand-off
views.

Open (each with its figure in `signoff/pending`):
- Slice setup -26.3 ps. Every failing path starts at one hold queue pointer register, whose clock gate the tree
  builder put behind two delay buffers, 80 ps after the registers that capture its paths. Trial X3 took those two
  buffers out, routed the slice again and signed it off: one endpoint left, the tag macro 0 compare into pipeline
  stage 5 at -16.0 ps, and hold +7.3 ps. Trial X5 then clocked that endpoint's register one buffer later: at its
  sign-off every setup and hold item passed (+4.7 ps at SS, +3.9 ps at FF; `runs/slice_r8.rst`). X3 and X5 are edits
  of R8's routed database in a trial folder, not part of the flow; the next run builds them into the tree stage.
- Top setup -14.2 ps at the update engine's flag gate enable, whose own registers launch 154 ps after the gate's
  clock, and output setup -11.0 ps at scan_out[4], whose port buffer stands 336 um from the port. Trial X4 put
  repeaters on the long port wires and removed the port miss in the flow's own reading; it was not signed off
  (`runs/top_t6.rst`).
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
