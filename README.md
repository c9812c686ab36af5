# Waccamaw-SF

Waccamaw-SF is one snoop-filter cluster of a 64-core server processor, built in ASAP7 for 900 MHz at SS (0.63 V,
100 C). It tracks 16,384 cache lines for a pair of cores in four slices of 256 sets by 16 ways. Each entry points into a
shared table of 1,024 distinct 64-bit sharer vectors with reference counts. The slice `sf_slice` is hardened once and
placed four times; the top `sf_cluster` holds the pattern table, the crossbar, the ports, the IEEE 1149.1 TAP and the
memory BIST controller. There are 32 SRAM macros.

![Routed top, run T21](runs/top_t21_routed.png)

**The repairs (release 1.2) are signed off at both levels.** Five repairs followed release 1.1's make, each with a test of the
project's own that failed before it and passes after it (`runs/defect_repairs.rst`): an allocation's row write now
updates the tree pseudo-LRU, a BIST start is refused when req_valid is high at any of the three edges at which
req_ready is low in its hold, req_ready falls before the reset reaches the request port, every flop clocked by tck
stays off the core chains (the shift simulation runs with tck stopped and running), and the shift constraints time
scan_en against its 5 ns. Releases 1.0 and 1.1 carry these faults. The repairs change the RTL of both levels
(00d2397), the scan swap and stitching (b3fd093) and the constraints (ace1c20, bcdbe2f), so neither release's
layout is a layout of this design.

The slice of the repairs has been signed off since run R16 and was rebuilt from an empty build folder in R17 with
the same figures; R18 and R20 rebuilt its ECO stages byte for byte. The top took five makes (T16 to T20,
`runs/defect_repairs.rst`): T16 and T17 stopped in their ECO rounds, T18 reached sign-off and missed setup by
107.4 ps at the update engine's read-gate enable, clock slew and port skew after the ECO's clock moves, and the
at-speed scan_out budget, and T19 stopped in its ECO stage. For the fifth make (runs R20 and T20, at 350cb5f and
46db0b4 in a copy of R18's build folder), 350cb5f opens the update engine's read and flag gates on a few gates of
the flag registers instead of the whole issue choice (a superset of their loads' activity, so the ports behave
as before; bench, coverage and mutants pass), 07df1bc moves port registers far from their mean arrival within
their own trees at the tree stage, and 7f82835 counts flat timing's port budgets from the top's own registers,
as the top's sign-off does. T20 met setup (+9.5 ps at SS) and hold (+5.0 ps at FF) at sign-off, with its global
route at -41.2 ps against T19's -96.4 ps, and failed only the slew limit at one pin (343.7 ps against 320 ps)
and three pending rows under which nothing failed any more. A slew repair stage after the
top's ECO rounds (bbacfdd to 788297c) buffered that net and one other. Flat timing of T20 also missed setup by 2.2 ps at SS from a
lockup latch into slice 3's scan input, which the top's sign-off times by the slice's view; 971f119 and 98cf29f give
the lockup latches that drive slice scan inputs the SLVT flavour in the same stage, with the chain description
following. Run T21 is T20 with that stage (`make cluster-gds` at 98cf29f in a copy of T20's build folder, 38,890
cells), checked at 98cf29f by `make signoff-cluster`, `make flat-timing flat-timing-bad`, `make floorplan-final
test-final` and then `make handoff` in that folder: `SIGNOFF PASS sf_cluster` (29 passed, none failed: setup +9.5 ps
at SS, hold +5.1 ps at FF, clock slew 54.8 ps at TT, port skew 40.4 ps at SS against 55.6 ps, IR drop 1.61%,
156.46 mW at the MBIST load, 151.94 mW of it the macros').
Flat timing of T21 with R20 (both final netlists, one stitched SPEF) is met in func, shift, capture, mbist and tap
at SS and FF, and in shift scan_en settles at all 22,093 scan-enable pins within 775.0 ps at SS and 496.2 ps at
FF, against its 5 ns (integration notes).
The project's tests on T21's and R20's final netlists pass (`runs/test_final.rst`): the chain description of both
levels checks (16 top chains with the swapped lockup latches, 4 slice chains), every chain shifts with tck stopped and
with tck running at 49.985 MHz, memory BIST played from the delivered sequence runs 36,120 cycles and finds its 130 faults in 9 runs (each in its
own macro's log or missed as expected), no control output is unknown after reset, and SLVT is 27.4% of the
slice's cells and 23.3% of the top's; each check fails on its bad input.
The slice's databases are R17's byte for byte, and `SIGNOFF PASS sf_slice` stands from R20's make at 46db0b4. No
make from an empty build folder has run at this commit; the stages of R20 and T21 were kept or rebuilt by their
content hashes from committed files.

Earlier releases, whose layouts carry the five faults above:

Release 1.0 is **signed off** at both levels: `SIGNOFF PASS sf_slice` (slice run R12) and `SIGNOFF PASS sf_cluster` (top run
T12), from one `make signoff` at commit bc5d581 in a clean checkout with an empty build folder. The top's bench gained
a part after that make (6ed0139, which catches mutant 2), so the top's release bars (`signoff run --release`) were run
at 6ed0139 on T12's databases, and the slice's at bc5d581 on R12's; both pass. This is **release 1.0**: the design and
constraints of aab81bc, built by the flow of bc5d581; see `runs/release_1_0.rst` and `runs/closing_t12.rst`.

The figures below come from that make. It built every stage from the RTL in 4 hours 57 minutes and wrote the same netlists,
DEF, LEF and Liberty at both levels as runs R11 and T11 of c54cad3 (and R10 and T10 before them), and the same SPEF
but for its date line, so the ECO code's rework changed no edit. The same make ran both sign-offs, flat timing, the
floorplan and test checks on the final databases and the hand-off (whose tables `doc/handoff` held until T21's
replaced them). The top's mutant and coverage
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
| repairs: slice sign-off | SIGNOFF PASS | PASS, 28 passed: setup +5.5 ps, hold +3.5 ps at FF, port skew 29.5 ps at SS, clock slew 42.9 ps, IR drop 0.169%, 28,637 cells (4,117 um2), 29.69 mW (R15 failed: setup -17.4 ps, port skew 61.8 ps, slew on 36 pins) | R16, R17, R18 and R20, sign-off in each make (R17 from an empty build folder; R18's and R20's databases are R17's byte for byte) |
| repairs: top sign-off | SIGNOFF PASS | PASS, 29 passed: setup +9.5 ps at SS, hold +5.1 ps at FF, clock slew 54.8 ps at TT, port skew 40.4 ps at SS, IR drop 1.61%, 38,890 cells (5,724 um2), 156.46 mW; drc, lvs, equiv, bench, gatesim, crossings, mutants, coverage pass | T21, `make signoff-cluster` (T18 and T20 failed: see the text above) |
| repairs: flat timing | WNS >= 0 | met in func, shift, capture, mbist and tap at SS and FF, every driver annotated; the bad input (the top's SPEF alone) fails (T20 with R20: setup -2.2 ps at SS from a lockup latch into slice 3's scan input, mended by 971f119; T18: -107.4 ps) | T21 with R20, `make flat-timing` |
| repairs: scan_en settling in shift | within the 5 ns budget, figure in the integration notes | 775.0 ps at SS, 496.2 ps at FF, at all 22,093 scan-enable pins (flat) | T21 with R20, flat timing |
| repairs: tests on the final netlists | every chain shifts by the documented protocol; BIST; four-state reset; SLVT | pass: 16 top chains with tck stopped and running at 49.985 MHz, 4 slice chains; BIST 36,120 cycles, 130 faults in 9 runs; no control output unknown; SLVT 27.4% slice, 23.3% top | T21 and R20, `make test-final`, `runs/test_final.rst` |
| repairs: placed instances | at most 152,500 | 4 x 28,637 + 38,890 = 153,438, over the limit by 938 | R20, T21 |
| release 1.1: functional power at TT (bench workload, estimate) | before and after | slice alone 24.45 to 24.11 mW; the cluster after recovery not measured (release 1.0: 117.2 mW) | `make power-functional` on R12/T12 and R14 |

## What is closed and what is open

Closed: the specification, interface and review documents, the two Murphi models (`make model`, brought to the built
pipeline), the RTL of both levels, the top-level bench with its reference model and a slice bench that is the slice's
own main bench, the constraints of every mode, and the flow from synthesis to GDS at both levels with scan swap and
stitching, clock trees, global and detailed routing, fill, an ECO stage in two rounds (flavour swaps and hold buffers, with the new
cells legalized and routed, and every net routed again when the incremental route fails; clock skew moves of failing registers, each leaving at most 16 pins to hold buffers, clock-slew and port-skew moves, and port repeaters),
a slew repair stage after the top's ECO rounds, the final views and the GDS. The repairs' layout (R20, T21) meets every
sign-off check and goal at both levels, and its flat timing is met, as release 1.0's did.
`make signoff` builds both levels, writes the bump feed points, runs the sign-off of each, flat timing, the floorplan
and test checks on the final databases and writes the hand-off views. No sign-off check of either level fails, and flat timing is met; `signoff/pending` lists two misses of the
project's own with their figures: the placed instances over release 1.1's limit, and the slew at slice input pins. `tb/pending` is absent: no bench item fails.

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
  inside its own bound. The top's bound is 37.5 ps since ace1c20 (45 ps before); in T20 and T21 the ECO found no port
  register beyond it, after the tree stage's port-skew step (07df1bc) had moved two, and sign-off's port skew passes.
- The top of the repairs: signed off (R20 and T21); left open of its work: The ECO's clock moves still count no move's load against the other sinks of
  the net that it joins, and do not time the moved pins' new wires for slew at TT (in T18 they slowed the flag gate's
  clock-to-output from 34 to 93 ps and broke the clock slew limit on 9 pins); T20 and T21 needed none of those moves.
  `flow/sf_cluster/port_skew.tcl` repeats the ECO's walk for port registers (`flow/common/eco_skew.tcl`) instead of
  sharing it, since the ECO's file is an input of the slice's stages. 17 nets reach slice input pins at more than
  300 ps of slew (at most 470.5 ps, among them the slices' BIST and way-mask inputs); the slices' views give those
  pins no limit, neither level's sign-off judges them, and the slew repair stage reports them without buffering
  them. The cluster holds 4 x 28,637 + 38,890 = 153,438 placed instances, over release 1.1's 152,500.
  `make handoff` wrote the hand-off views of R20 and T21 in their build folder, and `doc/handoff` holds their tables
  (generated). From an empty build folder the make takes longer than a working session: in R17 and T17 the
  slice's stages took 2 h 56 min at 8 threads (its route 5,434 s) and the top's 1 h 20 min to its ECO stage at 10
  threads; T20 took 2 h 17 min from its floorplan through both ECO rounds at 10 threads, T21's slew repair 25 min, and
  a top sign-off about 55 min, drc ending last.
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
