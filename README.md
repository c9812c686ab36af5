# Waccamaw-SF

Waccamaw-SF is one snoop-filter cluster of a 64-core server processor, built in ASAP7 for 900 MHz at SS (0.63 V,
100 C). It tracks 16,384 cache lines for a pair of cores in four slices of 256 sets by 16 ways. Each entry points into a
shared table of 1,024 distinct 64-bit sharer vectors with reference counts. The slice `sf_slice` is hardened once and
placed four times; the top `sf_cluster` holds the pattern table, the crossbar, the ports, the IEEE 1149.1 TAP and the
memory BIST controller. There are 32 SRAM macros.

![Routed top](runs/sf_cluster_routed.png)

Release 1.0 is **signed off** at both levels: `SIGNOFF PASS sf_slice` (slice run R12) and `SIGNOFF PASS sf_cluster` (top run
T12), from one `make signoff` at commit bc5d581 in a clean checkout with an empty build folder. The top's bench gained
a part after that make (6ed0139, which catches mutant 2), so the top's release bars (`signoff run --release`) were run
at 6ed0139 on T12's databases, and the slice's at bc5d581 on R12's; both pass. This is **release 1.0**: the design and
constraints of aab81bc, built by the flow of bc5d581; see `runs/release_1_0.rst` and `runs/closing_t12.rst`.

The figures below come from that make. It built every stage from the RTL in 4 hours 57 minutes and wrote the same netlists,
DEF, LEF and Liberty at both levels as runs R11 and T11 of c54cad3 (and R10 and T10 before them), and the same SPEF
but for its date line, so the ECO code's rework changed no edit. The same make ran both sign-offs, flat timing, the
floorplan and test checks on the final databases and the hand-off (`doc/handoff`). The top's mutant and coverage
figures come from the release run at 6ed0139. Commits up to bf4b96b change only the top's bench (6ed0139), records,
documents, the message model and the proofs; the bench is read by the sign-off and by no stage of the build. Release
1.0 is rebuilt by `make signoff` at bf4b96b.

**Release 1.1 is not yet signed off.** Its flow recovers the hold buffers (chain order by clock leaf at the tree
stage, a 5 ps hold margin instead of 20 ps, the global-route stage timing the always-on clock gates' registers, the
ECO stage reading hold with the test controls free, a full route when the ECO's incremental route fails, and a second
ECO round); the measurements and runs are in `runs/hold_recovery.rst`. Its release make (`make signoff` in a clean
checkout with an empty build folder, started at 6ee4b4a and brought to 94289b2 on the way, runs R14 and T14) gave
`SIGNOFF PASS sf_slice` with release bars passing (setup +9.4 ps, hold +4.2 ps) and 28,096 placed instances a slice
against 32,499, but `SIGNOFF FAIL sf_cluster`: one scan hop into the crossbar's queue 0
(`u_table/u_xbar/g_queue[0].u_queue/_2393_/SI`) misses hold by 7.8 ps at FF in every mode. The ECO stage looked up
cells by OpenSTA's names, which do not escape the brackets of generated blocks, so it never repaired or swapped a cell
under `g_queue[k]`; 8ab3ea2 and 025908e mend that, and a third ECO round with the mended code on T14's database
(trial T15, outside the make) buffered that hop, after which sign-off's slack check passed with hold +5.0 ps. Port skew
also misses by 0.1 ps (55.65 against 55.55 ps, on an early register of the request port), which is not mended.
T14 holds 38,806 placed instances against 48,443, so the cluster would hold 4 x 28,096 + 38,806 = 151,190 against
178,439, with 241 and 788 hold buffers on scan inputs against 4,115 and 11,087. A new release make, once port skew
is mended too, is still to run.

**The design at this commit is not signed off, and has no signed-off layout.** Five repairs followed release 1.1's
make, each with a test of the project's own that failed before it and passes after it (`runs/defect_repairs.rst`):
an allocation's row write now updates the tree pseudo-LRU, a BIST start is refused when req_valid is high at any of the
three edges at which req_ready is low in its hold, req_ready falls before the reset reaches the request port, every
flop clocked by tck stays off the core chains (the shift simulation now runs with tck stopped and running), and the
shift constraints time scan_en against its 5 ns. Releases 1.0 and 1.1 carry these faults. The repairs change the
RTL of both levels (00d2397), the scan swap and stitching (b3fd093) and the constraints (ace1c20, bcdbe2f), so
neither release's layout is a layout of this design.
Their first layout, one `make signoff` in a clean checkout with an empty build folder started at ace1c20 (run R15),
gave `SIGNOFF FAIL sf_slice`: the slice's first ECO round stopped its incremental route with DRT-1231 and routed
every net again, after which setup read -49.6 ps, and was stopped in the top's global route. 6b095f2 takes the clock
nets to the default rule before the first ECO round too. A second `make signoff` (runs R16 and T16) ran at f801122
and, from the top's synthesis on, at 5a018c2, in a copy of R15's build folder, so the slice's stages up to fill
were kept by their content hashes from R15. R16's first ECO round routed 14 nets incrementally, and R16 is
**signed off**: `SIGNOFF PASS sf_slice` (setup +5.5 ps, hold +3.5 ps at FF, port skew 29.5 ps, 28,637 cells,
29.69 mW). 5a018c2 gives scan_out the whole clk period at speed instead of half, since the tester samples it only
while shifting; R16's slice drives `scan_out[0]` 540 ps after clk, which put the top's `scan_out[4]` at -300.6 ps
at global route. The top of that make (T16) stopped its first ECO round's incremental route with DRT-1231, routed
every net again and read -101.8 ps of setup after the round's swaps; the machine that ran the make was shut down in
its second ECO round. A third `make signoff` from an empty build folder (runs R17 and T17, at e8c427c from the slice's
ECO stage on) repeated R15's slice stage by stage and R16's from the ECO stage, and R17 is **signed off** with R16's
figures. Its top T17 repeated T16 up to the first ECO round, whose incremental route stopped with DRT-1231 at the same
pin; 4cdc371 and e8c427c make the ECO stage route incrementally once more, without the wires of the nets at the pins
that the error names, before it routes every net again, but that second route stopped with DRT-1231 at another
scan-enable pin, and the full route was running when the make had to be stopped.
Most of that round's hold work came from 15 of its clock moves (49 to 116 hold endpoints each), so 676bff4 makes no
move that would leave more than 16 pins to hold buffers. A fourth `make signoff` at 676bff4, in a copy of R17's build
folder (runs R18 and T18), rebuilt the slice's ECO stages byte for byte as R17's, and R18 is **signed off** with
R17's figures. Its top T18, on T17's stages up to fill, routed both ECO rounds incrementally (516 and 32 nets, 0 DRC)
and is the first top of the repairs to reach GDS and sign-off: `SIGNOFF FAIL sf_cluster`, 26 checks passed (drc,
lvs, equiv, bench, gatesim, crossings, mutants, coverage, ir and power among them, hold +5.0 ps at FF) and three
failed: setup -107.4 ps at 19 endpoints (the update engine's read and flag gates' enables, and crossbar entry gates
fed from slice 0), clocks (clock slew 94.2 ps at TT on 9 flag-register clock pins that the ECO moved, and port skew
97.5 ps, against 55.6 ps, on one port register of the update engine) and sdc (the at-speed scan_out budget of 0 that 5a018c2 set, where the
sign-off wants a -max above 0; b8148ad gives it 111 ps). Flat timing fails the same setup and, at FF, an output hold by 4.5 ps. The tests on
T18's and R18's final netlists pass: every chain shifts with tck stopped and with tck running at 49.985 MHz, BIST
finds its 130 faults in 36,120 cycles, reset leaves no control output unknown (`runs/test_final.rst`). In shift,
scan_en settles at all 22,093 scan-enable pins within 832 ps at SS, against its 5 ns (integration notes).
48d8677 clocks slices 0 and 2 about 85 ps earlier, from the tap nearest 40 ps ahead of their balance point, since
T17's failing setup paths started at slice outputs while the slice inputs had 86 ps or more to spare. Its top, T19
(`make cluster-gds` at 48d8677), took global route from -100.7 ps and -3.58 ns TNS to -96.4 ps and -1.40 ns, and no
slice output was among the failing start points of its first ECO round; its ECO stage stopped at an output port in a clock move's hold paths (mended by
d82d50c), and trial T19a, its first ECO round outside the make, ended at -102.2 ps at the same read-gate enable as
T18. **The top of the repairs is not signed off.**
Every figure in the table below is release 1.0's unless its run is named otherwise.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, every mode, extracted | WNS >= 0 | +5.5 ps (tag macro 0 into pipeline stage 5) | R12, sign-off |
| slice hold at FF | WNS >= 0 | +13.3 ps | R12, sign-off |
| slice slew, clock slew at TT | 320 ps, 60 ps | none over; 40.4 ps | R12, sign-off |
| slice routing, DRC, LVS, parasitics, gate-level bench, clocks | clean | pass | R12, sign-off |
| slice IR drop at the MBIST load | 0.4% per rail | 0.168% | R12, sign-off |
| slice outline, utilization | 1.5:1 at 52% within 2 points, die 24,600 to 25,900 um2 | 194.4 x 129.6 um (25,194 um2), 52.2% routed | R12 |
| top setup at SS, extracted, on the slice's views | WNS >= 0 | +5.8 ps internal (table way 3's vector macro into the assembly register); output +42.3 ps at scan_out[12] | T12, sign-off |
| top hold | WNS >= 0 | +3.8 ps at FF | T12, sign-off |
| top slew, clock slew at TT, port skew | 320 ps, 60 ps, 55.6 ps | none over; 49.6 ps; 54.3 ps | T12, sign-off |
| top routing, DRC, LVS, crossings, equiv, gate-level bench | clean | pass | T12, sign-off |
| top IR drop at the MBIST load, 20 um bumps on a 50 um checkerboard | 2.0% per rail | 1.77% | T12, sign-off |
| top outline | at most 140,000 um2, channels at most 12 um | 401.33 x 340.2 um (136,532 um2), channels 11.66 um | T12 |
| flat timing, both levels' netlists, one stitched SPEF | WNS >= 0 | met in func, shift, capture, mbist and tap at SS and FF | T12 with R12, `make signoff` |
| lookup latency | at most 9 cycles | 8 cycles | bench workload |
| throughput over a run, one update in four, vectors spread over the table ways | at least 0.98 requests a cycle | 0.991 (workload); 0.996 in the worst 250-cycle window of the few-patterns run, whose three patterns lie in three table ways | sign-off T12 |
| placed instances | planned 112,000 (corrected to 129,000 of function) | 4 x 32,499 + 48,443 = 178,439 | R12, T12 |
| SLVT share | at most 32% per level | slice 23.6%, top 19.9% | R12, T12, `make test` on the final netlists |
| M7 tracks kept free | one third | 33.3% (33 stripes) | T12 |
| scan chains | lengths within 2% | slice 930 to 931, top 1,339 to 1,341 (the longest 1,341), lockup latches as described | R12, T12 |
| coverage | 90% of lines and branches | slice 100.0% / 99.1%, top 100.0% / 99.1% | R12 sign-off, T12 release run at 6ed0139 |
| mutants | 85% of all, 70% in control, by the level's own bench | slice 28 / 30, 20 / 20; top 29 / 30, 19 / 20 | R12 sign-off, T12 release run at 6ed0139 |
| scan shift on final netlists | every chain | slice 4 and top 16 chains pass with tck tied to clk; with tck stopped or running at 50 MHz, as the integration notes allow, the top's chains 0 and 8 fail (mended by b3fd093: on T18's final netlist all 16 chains pass with tck stopped and running) | R12, T12; T18 and R18 in `runs/test_final.rst`; `runs/defect_repairs.rst` |
| four-state reset on final netlists | no control output unknown | passes | R12, T12 |
| BIST on the final top netlist, played from the delivered sequence | under 50,000 cycles, every covered fault class found | 36,118 cycles; 130 faults in 9 runs found in their own macro's log or missed as expected | T12, `runs/test_final.rst` |
| release bars (`signoff run --release`) | nothing open | slice PASS (29 passed); top PASS (30 passed) | R12 at bc5d581, T12 at 6ed0139 |
| release 1.1: hold buffers ending on scan inputs | 80% fewer: slice at most 820, top at most 2,200 | slice 241 (4,115 in R12), top 788 (11,087 in T12) | R14, T14 (top not signed off) |
| release 1.1: placed instances | at most 152,500 | 4 x 28,096 + 38,806 = 151,190 (178,439 in release 1.0) | R14, T14 (top not signed off) |
| release 1.1: slice sign-off | SIGNOFF PASS, release bars | PASS, 29 passed; setup +9.4 ps, hold +4.2 ps at FF, port skew 22.3 ps | R14, sign-off in the release make |
| release 1.1: top sign-off | SIGNOFF PASS | FAIL: hold -7.8 ps at FF at one crossbar scan hop; port skew 55.65 ps against 55.55 ps | T14, sign-off in the release make |
| release 1.1: power, sign-off figure (MBIST load at SS) | before and after | slice 29.80 to 29.72 mW; top 157.17 to 156.72 mW (152.07 of it the macros') | R12 to R14, T12 to T14 |
| repairs: each fault's test | fails before the mend, passes after | slice bench 11 of 11 and cluster bench 16 of 16 items pass; shift simulation passes on the stitched netlists with tck stopped and running (chains 0 and 8 failed before) | `runs/defect_repairs.rst`, R15 sign-off |
| repairs: slice sign-off | SIGNOFF PASS | PASS, 28 passed: setup +5.5 ps, hold +3.5 ps at FF, port skew 29.5 ps at SS, clock slew 42.9 ps, IR drop 0.169%, 28,637 cells (4,117 um2), 29.69 mW (R15 failed: setup -17.4 ps, port skew 61.8 ps, slew on 36 pins) | R16, R17 and R18, sign-off in each make (R17 from an empty build folder; R18's databases are R17's byte for byte) |
| repairs: top sign-off | SIGNOFF PASS | FAIL, 26 passed: setup -107.4 ps (19 endpoints, the update engine's read-gate enable the worst); clock slew 94.2 ps at TT on 9 pins; port skew 97.5 ps against 55.6 ps; sdc: scan_out's at-speed output delay of 0. Hold +5.0 ps at FF; drc, lvs, equiv, bench, gatesim, crossings, mutants pass. (T16 and T17 did not reach sign-off.) | T18, sign-off in the make |
| repairs: flat timing | WNS >= 0 | FAIL: setup -107.4 ps at SS (func, capture, mbist); hold -4.5 ps at FF (-5.5 in mbist) at rsp_data outputs, against a reference register inside slice 3 | T18 with R18, `make signoff` |
| repairs: scan_en settling in shift | within the 5 ns budget, figure in the integration notes | 832 ps at SS, 531 ps at FF, at all 22,093 scan-enable pins (flat) | T18 with R18, flat timing (not a signed-off layout) |
| repairs: tests on the final netlists | every chain shifts by the documented protocol; BIST; four-state reset; SLVT | pass: 16 top chains with tck stopped and running at 49.985 MHz, 4 slice chains; BIST 36,120 cycles, 130 faults in 9 runs; no control output unknown; SLVT 27.4% slice, 24.9% top | T18 and R18, `runs/test_final.rst` |
| repairs: placed instances | at most 152,500 | 4 x 28,637 + 39,410 = 153,958 | R18, T18 |
| release 1.1: functional power at TT (bench workload, estimate) | before and after | slice alone 24.45 to 24.11 mW; the cluster after recovery not measured (release 1.0: 117.2 mW) | `make power-functional` on R12/T12 and R14 |

## What is closed and what is open

Closed: the specification, interface and review documents, the two Murphi models (`make model`, brought to the built
pipeline), the RTL of both levels, the top-level bench with its reference model and a slice bench that is the slice's
own main bench, the constraints of every mode, and the flow from synthesis to GDS at both levels with scan swap and
stitching, clock trees, global and detailed routing, fill, an ECO stage in two rounds (flavour swaps and hold buffers, with the new
cells legalized and routed, and every net routed again when the incremental route fails; clock skew moves of failing registers, each leaving at most 16 pins to hold buffers, clock-slew and port-skew moves, and port repeaters),
the final views and the GDS. Release 1.0's layout meets every sign-off check and goal, and its flat timing is met.
`make signoff` builds both levels, writes the bump feed points, runs the sign-off of each, flat timing, the floorplan
and test checks on the final databases and writes the hand-off views. `signoff/pending` lists T18's open misses with their figures: the top's setup (-107.4 ps), clock slew (94.2 ps at
TT) and port skew (97.5 ps), and flat timing (setup -107.4 ps, output hold -5.5 ps at FF). T18's sdc miss has no row,
since with the constraints of b8148ad its databases pass the sdc check. `tb/pending` is absent: no bench item fails.

The RTL change of 3093ea8 took the table-way rotation from every folded hash bit, which put the few-patterns run's
three patterns in three table ways (0.996 requests a cycle in its worst window, 0.880 before), and removed the output
queues' storage, which was proven never to be written (specification, RTL freeze). The RTL changed again at
00d2397 for the repairs above.

Open, with the reasons:
- Mutants 0 and 8 of the top's draw (a release of tracker entry 3 of slice 1 leaving its way-valid bit set, and
  tracker entry 13 of slice 1 reloading its line) and 99 in control (the former 97, the assembly's update gate without
  its reset term) survive within the bars. The design review argues that 0 (V14) and 99 (V11) change no output. For 8, `make proofs` proves each slice's credit and engine-slot invariants, but the two proofs
  that would keep tracker entries 13 to 16 free did not close (abc pdr and k-induction up to depth 20), so the target
  reports them as failed after 600 s each and exits non-zero. Mutant 2 (slice 0's answer queue always ready) is caught
  since 6ed0139 by a part of bench run table, after a proof showed that it overflows that queue.
- The top's units are placed by the placer alone. A regional placement (request port and test logic in regions of
  their own) was tried in trial X7 and not adopted: the placer's region mode fenced the other logic out, diverged in
  all three attempts (global placement at -85.2 ps against the flow's -26.1 ps, 18.7% more wirelength) and the
  resizer crashed on its database; the congestion of the spine's middle was not relieved (`runs/top_x7_regions.rst`).
- Release 1.1 (hold and repair buffer recovery) is not signed off: its release make's top (T14) misses hold at one
  crossbar scan hop, which the ECO stage could not look up until 025908e, and port skew by 0.1 ps, not yet mended; a
  new release make is still to run (`runs/hold_recovery.rst`, open items).
- Port skew at the top passes by 1.2 ps in release 1.0 (T14 misses by 0.1 ps), on an early register (`u_req_port/_1365_`) that the ECO's port-skew move read
  inside its own bound. The top's bound is 37.5 ps since ace1c20 (45 ps before); no top has been built with it.
- The top of the repairs is not signed off (T18, T19, trial T19a, `runs/defect_repairs.rst`). Its setup misses are the enables of the
  update engine's read and flag gates from the flag register `u_table/u_update/_13678_` (-107.4 and -91.0 ps), whose
  cone of about 25 gates runs from a register about 236 ps down the flag gate's tree into a gate clocked ahead of
  it, and, in T18, crossbar entry gates fed from `u_slice0/tbl_req_op[1]` (-36.4 ps and less), which T19's slice clocking
  removes. A faster flag gate (ICGx1 has 55 to 60 ps of enable setup at SS in RVT, 34 to 41 in SLVT), an ECO move
  that takes delay from below a clock gate to above it, or a shorter enable in `rtl/top/sf_update.sv` are the ways
  left; none is made. The ECO's clock moves of 18
  flag registers up their gate's tree made the gate's clock-to-output 93 ps (34 ps before), because a move's load
  on the net that it joins is not counted against that net's other sinks, and their new clock wires broke the clock
  slew limit at TT on 9 pins; the port-skew register `u_table/u_update/_14949_` had no tree buffer within the move's
  reach. The at-speed scan_out budget needs a -max above 0 in func, capture, mbist and tap; an early sign-off leaves
  stitched scan ports out, so only a routed top showed it. The constraints now give the outside 111 ps there (a
  tenth of the period); `signoff run --only sdc,slack` with them on T18's databases passed sdc (48 of 48 items) with
  the same slack, but no top has been built with them. Flat timing's output budgets count from the mean arrival of every register, slice registers
  included, so at FF the top's port registers (about 233 ps) miss output hold against a slice register at 285 ps by
  up to 5.5 ps, which neither level's own sign-off sees. The cluster holds 153,958 placed instances, over release
  1.1's 152,500. The hand-off views of T18 stay in the build folder; `doc/handoff` keeps release 1.0's tables.
  From an empty build folder the make takes longer than a working session: in R17 and T17 the slice's stages took
  2 h 56 min at 8 threads (its route 5,434 s) and the top's 1 h 20 min to its ECO stage at 10 threads; T18's two ECO
  rounds took about 1 h 12 min, and its sign-off 57 min, drc ending last.
- The 127 flops clocked by tck are off scan and are tested through the TAP, so the requirement that every flop is on
  full scan holds for the clk domain only. With tck running during shift, scan_en opens the TAP's clock gates and its
  data and command registers change; the integration notes tell you to load MBIST_CTRL again after such a shift.
- The TAP bridge sends an MBIST_CTRL command only 6 or more tck cycles after the last one sent and drops a sooner
  one, which only an Update-DR without a shift or with a one-bit shift can be. The interface now says so, and bench
  run tap checks both sides of that spacing. The specification's row-write timing and its row buffer were the plan's;
  they now describe the RTL (a read 2 cycles and a write 4 cycles after the table's answer, with one cycle of
  forwarding). The floorplan's area estimate still counts the plain tck flops at the scan cell's size.
- The slice bench's four "displaced no victim" checks fail on a bad input, but always after the per-lookup check has
  reported the same fault, so they add no detection of their own (`runs/defect_repairs.rst`, bench checks).

## Tools

The project needs the machine's sign-off command `signoff`, and Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` and `make model-long` need
Debian's `rumur`, and `make proofs` needs SymbiYosys (`sby`) with Yices.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage at both levels, the slice through placement, the early sign-off runs and the floorplan checks |
| `make placed` | synthesis, floorplan, grid, scan swap and placement of both levels |
| `make slice-gds`, `make cluster-gds` | each level to GDS (the top on the routed slice's views) |
| `make signoff` | both levels from a clean checkout to GDS, their sign-off, flat timing, the checks on the final databases and the hand-off views |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDCs, chain descriptions and the BIST sequence in `build/handoff` |
| `make model` | the Murphi models (outside CI, about 15 minutes) |
| `make model-long` | the message model with three outstanding transactions (outside CI, about 30 minutes) |
| `make proofs` | SymbiYosys proofs of the answer queue bound and the tracker invariants, with their failing cases (outside CI, about 25 minutes; two tracker proofs do not close) |
| `make test` | the project's own test checks (chains, shift, reset X, BIST faults, SLVT) and each check's bad inputs, the bench checks among them (`test-bad-inputs`, and `test-bad-inputs-slow` for the top's bench, about 10 minutes) |
| `make power-functional` | functional power at TT of both levels' final netlists from the bench's sustained workload (outside CI, about 35 minutes; `POWER_DIR` keeps a release build read-only) |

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
