# Waccamaw-SF

Waccamaw-SF is one snoop-filter cluster of a 64-core server processor, built in ASAP7 for 900 MHz at SS (0.63 V,
100 C). It tracks 16,384 cache lines for a pair of cores in four slices of 256 sets by 16 ways. Each entry points into a
shared table of 1,024 distinct 64-bit sharer vectors with reference counts. The slice `sf_slice` is hardened once and
placed four times; the top `sf_cluster` holds the pattern table, the crossbar, the ports, the IEEE 1149.1 TAP and the
memory BIST controller. There are 32 SRAM macros.

![Routed top](runs/sf_cluster_routed.png)

The design is **not signed off**. The RTL is frozen at commit 8ef3bef. Both levels have been through the clock tree,
routing and GDS and through a full sign-off run in every mode at SS and FF, each ending `SIGNOFF OPEN` (25 checks
pass at each level); every miss stands in `signoff/pending` with its figure.
The slice figures below come from run R4 (flow of commit 68b3a13 to detailed routing, 9cd039a from fill on), the top's
from run T3 (flow of commit b08c298, built and signed off on the slice of R4), as recorded in `runs/runs.rst`. The
slice's stages before fill were built before the flow freed the tied clock gates ahead of the SDC, so `make` from the
current commit rebuilds the slice rather than reproducing R4; the top of T3 was built with `make -o` on the slice's
files for that reason.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| slice setup at SS, every mode, extracted | WNS >= 0 | -38.0 ps (174 endpoints) in func, capture and mbist; shift met | R4, sign-off |
| slice hold at FF | WNS >= 0 | -11.7 ps (4 endpoints) | R4, sign-off |
| slice slew | 320 ps | 96 pins over at SS, worst 486 ps (row merge) | R4, sign-off |
| slice routing, DRC, LVS, parasitics, gate-level bench | clean | pass | R4, sign-off |
| slice IR drop at the MBIST load | 0.4% per rail | within on both rails | R4, sign-off |
| top setup at SS, extracted, on the slice's views | WNS >= 0 | met in every mode | T3, sign-off |
| top hold at FF | WNS >= 0 | -2.7 ps (1 endpoint) | T3, sign-off |
| top slew, clock slew at TT | 320 ps, 60 ps | 3 pins (worst 451 ps); 85 clock pins (worst 101.1 ps) | T3, sign-off |
| top IR drop at the MBIST load, 20 um bumps on a 50 um checkerboard | 2.0% per rail | VDD 1.66%, VSS 1.75% | T3, sign-off |
| top LVS, constrained, crossings, equiv, rtl, gate-level bench | clean | pass | T3, sign-off |
| flat timing, both levels' netlists, one stitched SPEF | WNS >= 0 | setup -37.7 ps at SS, hold -11.7 ps at FF, both inside the slice; every driver annotated | T3 with R4 |
| lookup latency | at most 9 cycles | 8 cycles | bench workload |
| throughput, one update in four | at least 0.98 requests a cycle | 0.995 | bench workload |
| stream to one slice | 1 / (1 + 2w), 0.667 at w = 1/4 | 0.656 to 0.661 (bound 0.95 x 0.667) | bench one_slice |
| slice size | nearest 24,000 placed cells, depth 8 to 24 | 25,490 synthesized, 32,651 after the tree and repair, depth 17 | R4 |
| SLVT share | at most 32% per level | slice 23.7%, top 19.9% | R4, T3 |
| slice outline | 1.5:1 at 52% | 190.51 x 127.44 um (1.495:1), 54.0% routed (target 52% within 2 points: fails) | R4 |
| top outline | | 393.55 x 335.88 um, 80 um spine, 48,670 cells | T3 |
| channels between slices | at most 12 um | 11.66 um | T3 |
| M7 tracks kept free | one third | 33.3% (32 stripes) | T3 |
| scan chains | lengths within 2% | slice 930 to 931 flops (0.11%), top 1,355 to 1,357 (0.15%), 17 DLLx1 lockup latches | R4, T3 |
| scan shift on final netlists | every chain | slice 4 and top 16 chains pass | R4, T3 |
| four-state reset on final netlists | no control output unknown | passes | T3 |
| BIST | under 50,000 cycles, every fault class found | RTL: 37,770 cycles; final netlists: 9 of 9 fault cases with macro and address, 9,442 cycles with a 2,048-cycle pause | `make test`, T3 |
| coverage | 90% of lines and branches | slice 100.0% / 99.1%, top 99.3% / 97.2% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | slice 28 / 20, top 27 / 15 | sign-off |

## What is closed and what is open

Closed: the specification, interface and review documents, the two Murphi models (`make model`), the frozen RTL of
both levels, the top-level bench with its reference model and a slice-level bench, the constraints of every mode, and
the flow from synthesis to GDS at both levels with scan swap and stitching, clock trees with the macro and slice
branches aimed at measured arrivals, global and detailed routing, fill, the final views and the GDS with the slices
placed from the DEF. `make signoff` builds both levels, writes the bump feed points, runs the sign-off of each, flat
timing, the floorplan and test checks on the final databases and writes the hand-off views. CI runs lock, design,
bench, mutants and coverage at both levels, the slice through stitching, the early sign-off runs and the floorplan
checks.

Open (each with its figure in `signoff/pending`):
- The slice of R4 misses setup by 38.0 ps in its pipeline and hold by 11.7 ps, has 96 pins over the slew limit on the
  row merge's gated clock tree and one wide net, and is at 54.0% utilization, just over 52% within 2 points. R4's
  global-route repair did not see the registers behind the always-on clock gates; run R5 with that fixed gave the same
  global-route figures and was stopped before detailed routing.
- The top of T3 misses hold by 2.7 ps on one path, slew at three clock gate enables and clock slew at 85 pins.
- Flat timing carries the slice's own misses; the top adds none.
- The ECO stage (`make slice-eco`) ran once, on the first routed slice: hold met, setup -126.0 to -117.1 ps, 125
  minutes. It is not in the chain to GDS.
- Known weaknesses of the bench: a removed count-forwarding level in the update engine changed no answer in any run,
  the few-patterns run accepts 0.889 requests a cycle and is not judged, and the TAP's status_armed mutant survives.
  At a release only the top-level bench counts for the slice, which catches 20 of its 30 mutants.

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
