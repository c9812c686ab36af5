Hold and repair buffer recovery
===============================

Release 1.0 (runs R12 and T12) places 5,378 hold buffers in each slice and 12,173
at the top, of which 4,115 and 11,087 end on scan inputs. This record measures
why, on R12's and T12's own databases, and follows the runs that recover them.

Measurements on release 1.0
---------------------------

Method
~~~~~~

``scripts/hold_census.tcl`` loads a database with one corner, reads the flow's
constraints with the test controls free (as the flow's repair sees them), and
writes the census of ``flow/common/hold_census.tcl``: each endpoint's hold slack
by class (``scan``: a flop's SI pin or a lockup latch's D pin; ``data``: a
flop's D and SE pins; ``gate``: clock gate enables; ``macro``: SRAM and block
inputs; ``port``: output ports) in 5 ps bins, and for each scan hop the flop or
latch that launches it, traced back through buffers, the difference of the two
clock pins' arrivals and whether both hang on the same leaf net of the tree.
``scripts/hold_compare.py`` compares two censuses of one netlist endpoint by
endpoint.

The tree before hold repair was rebuilt from R12's and T12's stitched databases
with the flow of release 1.0 (``flow/common/cts.tcl``, both corners loaded, 4
and 7 threads), stopped at the point where repair begins and written out; the
census then read it with placement parasitics, once at FF and once at SS.

Hold slack before repair
~~~~~~~~~~~~~~~~~~~~~~~~

Endpoints below each slack in ps, with propagated clocks and placement
parasitics, after the tree and before any hold repair:

.. list-table::
   :header-rows: 1

   * - level, corner
     - class
     - endpoints
     - worst (ps)
     - < 0
     - < 5
     - < 10
     - < 20
   * - slice, FF
     - scan
     - 3,722
     - -24.2
     - 321
     - 831
     - 1,177
     - 2,635
   * - slice, FF
     - data
     - 7,444
     - -22.2
     - 110
     - 163
     - 239
     - 721
   * - slice, FF
     - macro
     - 828
     - -24.6
     - 46
     - 89
     - 149
     - 229
   * - slice, SS
     - scan
     - 3,722
     - -34.4
     - 80
     - 141
     - 215
     - 658
   * - slice, SS
     - data
     - 7,444
     - -31.0
     - 109
     - 111
     - 113
     - 120
   * - top, FF
     - scan
     - 6,562
     - -79.0
     - 1,215
     - 2,187
     - 3,108
     - 5,534
   * - top, FF
     - data
     - 13,016
     - -34.2
     - 185
     - 227
     - 323
     - 609
   * - top, FF
     - macro
     - 968
     - -27.1
     - 86
     - 108
     - 134
     - 160
   * - top, SS
     - scan
     - 6,562
     - -128.6
     - 958
     - 1,051
     - 1,109
     - 1,780
   * - top, SS
     - data
     - 13,016
     - -52.6
     - 135
     - 170
     - 184
     - 234

Clock gate enables and output ports have more than 20 ps at both corners, and
the macros more than 20 ps at SS but for 21 at the top. A repair margin of
20 ps thus sends 2,635 of the slice's 3,722 scan hops and 5,534 of the top's
6,562 to hold repair at FF alone, which is what release 1.0 shows.

Scan hops and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    slice FF: hops 3718 traced, 0 through buffers, 1244 on a shared leaf net
    slice FF: hop skew ps (capture less launch): min -32.5 median -0.0 max 31.5
    top FF:   hops 6548 traced, 0 through buffers, 1535 on a shared leaf net
    top FF:   hop skew ps (capture less launch): min -58.7 median -0.0 max 75.8
    top SS:   hop skew ps (capture less launch): min -117.0 median -0.0 max 136.9

The stitch stage orders each chain by location before the tree exists, so only
33% of the slice's hops and 23% of the top's have both flops on one leaf net.
Every hop on a shared leaf had at least 10 ps of hold slack at FF on both
levels; all 321 failing hops of the slice and all 1,215 of the top sat on two
leaves. Most shared-leaf hops read 10 to 25 ps at FF (slice: 1,403 of 3,153
between 10 and 20 ps after the new order below), so a 20 ps margin buffers
them too, and a margin of a few ps does not.

Global-route estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R12's and T12's databases after global routing (routed again globally in the
census session, with global-route parasitics) were compared with their filled
databases, the same netlist, with the parasitics that the ECO stage extracted
from them (``eco_physical.spef``). Differences are the estimate's slack less
the extracted slack, in ps, at FF; a positive difference is an optimistic
estimate.

.. list-table::
   :header-rows: 1

   * - level, endpoints
     - class
     - count
     - p50
     - p95
     - p99
     - max
   * - slice, all
     - scan
     - 3,722
     - 0.4
     - 4.2
     - 11.4
     - 23.7
   * - slice, all
     - data
     - 7,444
     - 5.5
     - 19.6
     - 35.5
     - 97.0
   * - slice, estimate < 30 ps
     - all
     - 2,334
     - 0.2
     - 2.7
     - 4.8
     - 11.9
   * - top, all
     - scan
     - 6,562
     - 0.6
     - 14.3
     - 29.4
     - 83.8
   * - top, all
     - data
     - 13,016
     - 20.8
     - 61.0
     - 69.1
     - 120.1
   * - top, estimate < 30 ps
     - all
     - 5,151
     - -0.4
     - 4.4
     - 14.7
     - 28.4

Where it matters, near a miss, the estimate reads within 5 ps of extraction for
99% of the slice's endpoints and 95% of the top's. The large optimism of the
functional data pins lies on endpoints with ample slack. At the top, 4
endpoints at FF read 20 ps or more on the estimate and missed on extraction
(worst -7.9 ps at ``u_table/u_xbar/_4923_/SI``); T12's ECO stage mended them with
4 buffers.

The same comparison showed a fault of the global-route stage: it routed the tie
nets of the always-on clock gates with their enable pins in place and freed the
pins again afterwards, and OpenSTA then kept the tie's constant, so the 1,367
endpoints behind the slice's three always-on gates were untimed during the
stage's repair (the census of R12's global-route database done that way counted
them as unconstrained; done without the round trip, none were).

Setup
~~~~~

R12's ECO stage read WNS -73.1 ps (TNS -17.58 ns) at SS on the extracted routed
slice, in the functional mode, against a 35 ps margin at global route, and
closed it with flavour swaps. The estimate does not yet track sign-off setup
within the margins' size, so PLACE_SETUP_MARGIN (20 ps) and CTS_SETUP_MARGIN
(35 ps) stay.

Changes
-------

- Chain order by clock leaf (``flow/common/scan_reorder.tcl``, called by the
  tree stage once the tree is built): each run of flops of one clock source and
  edge between the chain's ports, lockup latches and blocks keeps its first and
  last flop and is walked one leaf net after another. Chain membership, lengths,
  lockup latches and the chain ends stay as the stitch stage left them. The
  stitch stage's description is now ``LEVEL.stitched.chains``; the tree stage
  writes ``LEVEL.chains``. On R12's and T12's trees the new order puts 3,153 of
  the slice's 3,718 hops (85%) and 5,214 of the top's 6,548 (80%) on a shared
  leaf, and cuts the failing hops at FF from 321 to 79 and from 1,215 to 264,
  for 24% (slice) and 37% (top) more scan wire (9,360 against 7,532 um, 21,122
  against 15,472 um).
- Hold margin (``CTS_HOLD_MARGIN``) from 20 to 5 ps at the tree and global-route
  stages, from the comparison above; the ECO stage repairs what remains to its
  3 ps target on the extracted database. Hold repair stays at both corners: the
  slice's tree had 80 failing scan hops at SS (worst -34.4 ps) and the top's 958.
- The global-route stage routes the tie nets with their pins only at its end,
  so its repair times the endpoints behind the always-on clock gates.
- The tree stage writes its census before repair (``cts_hold.census``).
- Not changed: the setup margins (see Setup), the hold buffer cell (BUFx2 at the
  tree and global-route repair, BUFx2 RVT in the ECO stage).

Trial runs
----------

Two trials took the changes through the flow before any release make. Both ran
outside ``make signoff``: the slice as trial R13, a ``make`` in a build folder
of its own from synthesis (4 threads to routing, 8 for the ECO stage); the top
as trial T13, from T12's stitched database and on R12's slice views, stage by
stage with the flow's scripts (7 threads). Their figures are not release
figures, since the thread count and the slice views differ from a release make.

Top, T13
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - T12 (release 1.0)
     - T13
   * - tree: standard cells
     - 46,895
     - 37,411
   * - tree repair: WNS / TNS
     - -99.6 ps / -0.21 ns
     - -99.4 ps / -0.21 ns
   * - global route: standard cells
     - 48,403
     - 38,438
   * - global route, end: WNS / TNS
     - -125.1 ps / -0.59 ns
     - -94.0 ps / -0.85 ns
   * - global route: overflow, run time
     - none, 1,385 s
     - none, 997 s
   * - detailed route: DRC, run time
     - 0, 1,567 s
     - 0, 1,441 s
   * - ECO, extracted, before: WNS / hold WNS
     - 0.0 / -9.1 ps
     - -24.4 / -36.8 ps
   * - ECO hold buffers
     - 4
     - 94 (functional mode), then 105 (test controls free)
   * - final: standard cells
     - 48,443
     - 38,594

The tree's own repair and global route read the same worst setup path as T12
(the update engine's start point that the ECO's skew step moves earlier), and
global route met the repair rounds with 10,000 fewer cells.

The ECO stage's first run stopped in ``eco_apply.tcl``: the skew step had
chosen to remove a delay buffer of the crossbar queue's gated clock
(``u_table/u_xbar/g_queue\[0\].u_queue/delaybuf_17_clk``), an edit that R12 and
T12 never made, and ``remove_buffers`` looks up its arguments as one list, which
escapes a name's brackets a second time, so it found no instance. The stage now
hands it the instances that each name finds, and fails unless each finds one.

The sign-off of T13's first ECO (``signoff run``, 7 threads, in a checkout
whose build folder held T13 and R12's slice) passed every check but three:

::

    FAIL  slack        103 of 105 items passed, 393 s
            fail hold/mbist/FF: -0.007726 ns (at least 0), u_bist_ctrl/_1967_/QN to u_table/u_way0/u_vector/u_sram.g_256x64.u_macro/addr_in[5]; 5 of 14387 endpoints miss, by 0.01962 ns in all
            fail hold/tap/FF: -0.008125 ns (at least 0), u_bist_ctrl/_1967_/QN to u_table/u_way0/u_vector/u_sram.g_256x64.u_macro/addr_in[5]; 5 of 14442 endpoints miss, by 0.02122 ns in all
    FAIL  levels       0 of 1 items passed, 0 s
            fail sf_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       19 of 21 items passed, 0 s

``levels`` and ``record`` fail by the trial's set-up: its build folder holds no
sign-off run of the slice, and its figures differ from release 1.0's recorded
ones (cell area 5,735 against 6,444 um2, ``power_mw`` 37.96 against 157.17). The
hold misses are real: the ECO stage read hold in the functional mode, whose case
analysis holds the BIST's address mux, and the 5 ps margin at global route left
these macro pins to it (the census of T13's filled database with extraction
read -7.7 ps there, where the global-route estimate read +1.1 ps). The ECO's
hold buffer step now reads hold with the test controls free, as the other
stages repair it, and sets them again after.

``repair_timing -recover_power`` on T13's closed ECO database stopped with
signal 11 in the global router's net callback (``addDirtyNet``), the crash that
the top's global-route stage already avoids; power recovery was not pursued.

With that change, the ECO stage ran again on T13's filled database (105 hold
buffers before 94 endpoints, 409 nets routed again, 0 DRC violations), and the
sign-off of the result passed every check but the two that the trial's set-up
fails:

::

    PASS  slack        105 of 105 items passed, 370 s
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       19 of 21 items passed, 0 s
    SIGNOFF FAIL sf_cluster (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=0.007329 hold_slack_ns=0.000583 power_mw=37.965 cell_area_um2=5736.1

Setup is +7.3 ps (T12: +5.8 ps at sign-off), at a clock gate enable of the
update engine. Hold is +0.6 ps at FF (T12: +3.8 ps), on the scan hop
``u_table/u_update/_14625_`` to ``u_table/u_xbar/_4925_/SI``, which the ECO
stage had left at or above its 3 ps target; the top's ECO hold target is
therefore 5 ps from here on (``ECO_HOLD_TARGET``). The mutants (29 of 30, the
same survivors 8 and 98), coverage, gate-level bench, equivalence, DRC, LVS, IR
drop and every other item pass as in T12.

T13's routed top (``flow/common/picture.tcl`` on its final database, power grid
and fill left out):

.. image:: top_t13_routed.png

Instances of T13's final database by class (``scripts/count_instances.tcl``),
against T12's:

.. list-table::
   :header-rows: 1

   * - class
     - T12
     - T13
   * - logic, flops, clock gates and ties
     - 30,231
     - 30,247
   * - clock tree
     - 2,023
     - 2,022
   * - hold buffers
     - 12,173
     - 2,320
   * - of which ending on scan inputs
     - 11,087
     - 971
   * - scan enable tree
     - 562
     - 562
   * - other repair buffers
     - 3,454
     - 3,443
   * - placed, together
     - 48,443
     - 38,594

The scan-input hold buffers fall by 91% (target: at most 2,200) and all hold
buffers by 81%. The sign-off power figure (``power_mw``, the MBIST load at SS
with the sign-off's own activity) read 37.97 mW against T12's 157.17. An
earlier copy of this record put that difference on the hold buffers without
reading the power check's breakdown; read since, it lies in the macros' share
(33.20 against 152.41 mW), while the top's own cells (the sequential,
combinational and clock groups) read 4.76 mW in both. Why the
trial's macros read less was not traced; T14, built in the release make on
R14's views, reads 156.72 mW with a macros' share of 152.07 mW (below), so
T13's figure is not taken as a saving.

Slice, R13
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - R12 (release 1.0)
     - R13
   * - tree: standard cells
     - 31,324
     - 27,317
   * - tree repair: WNS / TNS
     - -2.7 ps / -0.003 ns
     - -7.4 ps / -0.007 ns
   * - global route: standard cells
     - 32,498
     - 28,087
   * - global route, end: WNS / TNS
     - -86.4 ps / -50.7 ns
     - -50.3 ps / -15.7 ns
   * - detailed route: DRC, run time
     - 0, 3,777 s (8 threads)
     - 0, 5,144 s (4 threads)
   * - ECO, extracted, before: WNS / hold WNS
     - -73.1 / 0.0 ps
     - -0.1 / 0.0 ps
   * - ECO hold buffers
     - 1
     - 5
   * - final: standard cells
     - 32,499
     - 28,092

With fewer hold buffers in its paths, the slice reaches global route 36 ps and
35 ns of TNS closer to setup than R12, and its ECO stage starts 0.1 ps short
instead of 73 ps.

The ECO stage's route stopped with ``[ERROR DRT-1231] Pin u_pipeline/_5921_/SE
does not have access point``, on a net that the ECO had not touched (the nearest of its 5 hold buffers
lies about 7 um away). A retry in the same
session, after the signal nets within a micron of that cell lost their wires,
got past the pin but left 168 spacing violations (167 metal spacing, 1 short)
between VSS and gated clock leaves of the input queue on M1 and M2, about 90 um
away, where R13's own route had none. The retry was taken out again. A second
form was tried on R13's filled database (8 threads): the ECO wrote its database
before routing and, on that error, routed again from it in a new session after
the 5 nets of ``u_pipeline/_5921_`` lost their wires. The pin then had access,
but the detailed router read 554 violations after its first pass and 488 and
486 after the next two, so the run was stopped as not converging, and that
form was not kept either. R13 therefore has final views, GDS and timing views
(from the same-session retry) but no sign-off.

As read in OpenROAD's public source (``FlexDR_init.cpp``, where a routing
window sets up the pins of its nets), the message comes from a window that takes a
pin of one of its nets but holds none of that pin's access points; with the
nets' wires in place, a window also takes the pins that those wires reach
(``initNets_searchRepair``). The cause was not traced further inside the router,
and the retries above changed the wiring only near the pin. A route of every net from new guides,
with no wires in place, is what the route stage does, and it had routed this
very placement clean. The ECO stage therefore keeps its incremental route and, when
that stops with an error or ends with violations, writes down why, ends its
session and routes every signal and clock net of the database it wrote before
routing again in a new session: pin access, global route, detailed route
(commit 5287b7e). Run on R13's filled database at that commit (7 threads, outside
the make), the ECO made the same edits (20 swaps, 5 hold buffers, one clock
pin moved), its incremental route stopped with DRT-1231 after 370 s, and the
full route then ran:

::

    eco: the incremental route stopped: DRT-1231 after 370 s; every net is routed again in a new session
    eco reroute: the incremental route stopped: DRT-1231; 28628 nets lose their wires
    eco reroute: 28628 nets routed again, 0 DRC violations, 3088 s

Its global route had no overflow on any layer (373,092 um), and the detailed
router's passes read 11,812, 2,140, 1,528, 54, 7, 7 and 0 violations; R13's
route stage had read 12,123, 2,124, 1,723, 53, 6, 6 and 0 on the same placement.

Instances of R13's final database by class, against R12's:

.. list-table::
   :header-rows: 1

   * - class
     - R12
     - R13
   * - logic, flops, clock gates and ties
     - 22,626
     - 22,625
   * - clock tree
     - 982
     - 983
   * - hold buffers
     - 5,378
     - 880
   * - of which ending on scan inputs
     - 4,115
     - 245
   * - scan enable tree
     - 272
     - 272
   * - other repair buffers
     - 3,241
     - 3,332
   * - placed, together
     - 32,499
     - 28,092

The scan-input hold buffers fall by 94% (target: at most 820) and all hold
buffers by 84%. With T13, the cluster would hold 4 x 28,092 + 38,594 = 150,962
placed instances (target: at most 152,500); these are trial figures, and the
release's come from its own make.

Functional power
~~~~~~~~~~~~~~~~

``make power-functional`` (the bench's sustained workload on the final
netlists, 3,000 cycles, extracted SPEF, TT) on T13 with R12's slices, against
release 1.0 (T12 with R12's slices), in mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0
     - T13
   * - top's own cells (48,451 and 38,602 cells)
     - 31.727 (leakage 1.195)
     - 31.665 (leakage 1.198)
   * - cluster
     - 117.221
     - 117.161

The top's own functional power falls by 0.06 mW (0.2%): a scan-path hold buffer
switches only when its launching flop changes, and it is the smallest buffer of
the kit, so the 9,853 that went drew little in this workload. The top's leakage
reads 0.003 mW higher; the two ECOs' flavour swaps differ, and the leakage was
not broken down by cell. The
SRAM macros' share (70%) rests on their typical-only views, so these figures
are estimates. T13's sign-off figure (``power_mw``) is discussed above: its
difference lies in the macros' share, not in the top's own cells. The slice's
functional power after recovery was not measured on R13 (it has no clean ECO
database); R14's is below.

Chains of the trials
~~~~~~~~~~~~~~~~~~~~

``scripts/check_chains`` passed on both trials' final databases against the
descriptions that the tree stage wrote (slice: 4 chains of 930 and 931, every
flop on a chain; top: 16 chains of 1,339 to 1,341, 6,548 of 6,574 flops, the
26 off-chain flops being the TAP registers as before), and ``scripts/shift_sim``
shifted every chain of R13's final slice netlist and of T13's final top
netlist with R12's slices (16 chains, each lockup latch carrying the chain's
data) as described.

Release make (R14 and T14)
--------------------------

The release make is ``make signoff HANDOFF_RUNS="sf_slice=R14 sf_cluster=T14"``
in a clean checkout with an empty build folder, 8 threads (``FLOW_THREADS``).
It was started at 6ee4b4a and brought to 94289b2 on the way, each time before
any stage that reads a changed file ran:

- 5287b7e (the ECO stage's full route after a failed incremental route) was
  pulled into the checkout at 02:05, while the slice's global-route stage ran.
- The slice's first ECO round then stopped its incremental route with
  DRT-1231 on ``u_pipeline/_5921_/SE``, as in R13 (the make's databases equal
  R13's up to the tree stage byte for byte; R13 ran at 4 threads), and routed
  every net again: 0 violations, 2,795 s. Its swap pass then read hold WNS
  -4.8 ps at FF, which swaps do not mend: the new route had moved the clock
  arrivals of three scan hops in ``u_row_merge`` (-4.8, -4.1 and -1.0 ps in a
  census of that database with its extraction). The make was stopped at 04:13,
  in the top's placement, and c01e957 added a second ECO round (stage
  ``eco2``, the same scripts on ``eco.odb``) ahead of the final views.
- The second round's incremental route read 535 and then 522 violations after
  its first two passes, against the rails beside the clock nets' existing
  wires, which keep the tree's double-spacing rule in the slice. The same four
  hold buffers on a copy of the database without the rule (outside the make,
  7 threads) read 13, then 2, then 0. The make was stopped at 04:35 and
  94289b2 takes the clock nets to the default rule before the second round
  (``flow/common/eco_rules.tcl``).

The make was started again at 94289b2 in the same checkout and build folder.
Each stage is redone when the content of its inputs changes: the slice's
stages up to its first ECO round and the top's synthesis were kept, since
their inputs are the same at 94289b2, and the top's floorplan onward ran
again on the new slice views. The slice's second round then ran:

::

    eco: pass from eco2_in.odb to eco2_physical.odb, physical edits on
    eco before: WNS 0.0 ps, TNS 0.0 ps, hold WNS -4.8 ps
    eco: 4 new cells, hold buffers ahead of 4 endpoints
    eco: 8 nets routed again, 0 DRC violations, 488 s
    eco: pass from eco2_physical.odb to eco2.odb, physical edits off
    eco before: WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    final: 28096 standard cells (4074 um2), 63592 filler and tap cells, 6 macros

and the slice's sign-off inside the make passed:

::

    figures: ... cell_area_um2=4074 wire_length_um=3.1635e+05 power_mw=29.718 period_ns=1.111 setup_slack_ns=0.009392 hold_slack_ns=0.004223 ...
    SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's release bars, run after that sign-off on the same databases from
the same checkout (3 threads), passed:

::

    signoff run signoff/sf_slice.toml -j 3 --release --out build/release/sf_slice
    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against release 1.0 (R12), setup is +9.4 ps (+5.5), hold +4.2 ps at FF
(+13.3), port skew 22.3 ps (21.6), clock slew 45.8 ps at TT (40.4), IR drop
0.168% (0.168%), cell area 4,074 um2 (4,394) and routed utilization 50.9%
(52.2%, within the 52% +- 2 points of the floorplan).

Top, T14
~~~~~~~~

The top was built on R14's views:

.. list-table::
   :header-rows: 1

   * - stage
     - T12 (release 1.0)
     - T13 (trial)
     - T14
   * - tree: standard cells
     - 46,895
     - 37,411
     - 37,286
   * - tree repair: WNS / TNS
     - -99.6 ps / -0.21 ns
     - -99.4 ps / -0.21 ns
     - -94.9 ps / -0.48 ns
   * - global route: standard cells
     - 48,403
     - 38,438
     - 37,916
   * - global route, end: WNS / TNS
     - -125.1 ps / -0.59 ns
     - -94.0 ps / -0.85 ns
     - -185.4 ps / -1.03 ns
   * - detailed route: DRC, run time
     - 0, 1,567 s
     - 0, 1,441 s
     - 0, 1,332 s
   * - ECO round 1, extracted, before: WNS / hold WNS
     - 0.0 / -9.1 ps
     - -24.4 / -36.8 ps
     - -45.9 / -25.2 ps
   * - ECO round 1: new cells, nets routed again, DRC
     - 
     - 
     - 885, 1,619, 0
   * - ECO round 2, before: WNS / hold WNS
     - 
     - 
     - -10.1 / -7.8 ps
   * - ECO round 2: new cells, nets routed again, DRC
     - 
     - 
     - 7, 16, 0
   * - final: standard cells
     - 48,443
     - 38,594
     - 38,806

The worst endpoint at global route is ``scan_out[4]``, whose wire the ECO
stage's port repeaters take over later, as in T12 (``scan_out[0]``) and T13.
Both ECO rounds routed incrementally. The top's sign-off inside the make then
failed two checks:

::

    FAIL  slack        95 of 105 items passed, 337 s
            fail hold/func/FF: -0.007753 ns (at least 0), u_req_port/_1306_/QN to u_table/u_xbar/g_queue[0].u_queue/_2393_/SI; 1 of 14429 endpoints miss, by 0.007753 ns in all
            (the same endpoint at FF and at TT, -2.3 ps, in func, shift, capture and mbist)
    FAIL  clocks       36 of 40 items passed, 614 s
            fail port_skew/func/SS/clk: 0.055646 ns (at most 0.05555), u_req_port/_1362_/CLK at 0.4224, mean 0.4781; 1 of 212 port registers over
            (the same in capture, mbist and tap)

::

    figures: ... cell_area_um2=5727.5 wire_length_um=4.0442e+05 power_mw=156.72 period_ns=1.111 setup_slack_ns=0.005889 hold_slack_ns=-0.007753 ...
    SIGNOFF FAIL sf_cluster (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other item passed as in T12: routing, DRC, LVS, crossings, equivalence,
the gate-level bench, IR drop (1.61%), mutants and coverage. Setup is +5.9 ps
(T12: +5.8 ps) and clock slew 41.0 ps at TT (49.6 ps). The make's flat timing
found the same hold miss at FF, and its test checks on the final netlists
passed (16 chains shift as described, SLVT, four-state reset, BIST).

The hold miss is a fault of the ECO stage. It looks cells up in the database
by the names that OpenSTA reports, ``u_table/u_xbar/g_queue[0].u_queue/_2393_``,
where the database holds ``g_queue\[0\]``; the lookup failed, and the hold
step counted the endpoint as one without an instance (its "kept for their
setup slack": 3 in round 1 and 4 in round 2). Every cell under a generated
block's name (the crossbar's sixteen queues, the tracker entries, the free
list's rows) was thus out of reach of the hold buffers, the swaps and the skew
step, in every run since the ECO stage was written; release 1.0's runs
happened to leave no miss there. Commits 8ab3ea2 and 025908e look such names up
with their brackets escaped (``flow/common/eco_names.tcl``) in both ECO
scripts and in the skew step.

The port-skew miss is 0.1 ps over the bound on an early register of the request
port. The ECO stage's port-skew step moves a port register that it reads more
than 45 ps from the mean (``ECO_PORT_SKEW_SS``), and in round 2 it read none
(mean 470.6 ps against sign-off's 478.1 ps); release 1.0 passed with 1.2 ps to
spare on an early register of the same port. The step's reading and sign-off's
differ by more than the 10 ps that the 45 ps bound leaves, here in the
lenient direction; this is not mended yet.

Instances of the release make's final databases by class, against release
1.0's:

.. list-table::
   :header-rows: 1

   * - class
     - R12
     - R14
     - T12
     - T14
   * - logic, flops, clock gates and ties
     - 22,626
     - 22,625
     - 30,231
     - 30,232
   * - clock tree
     - 982
     - 983
     - 2,023
     - 2,000
   * - hold buffers
     - 5,378
     - 884
     - 12,173
     - 2,570
   * - of which ending on scan inputs
     - 4,115
     - 241
     - 11,087
     - 788
   * - scan enable tree
     - 272
     - 272
     - 562
     - 562
   * - other repair buffers
     - 3,241
     - 3,332
     - 3,454
     - 3,442
   * - placed, together
     - 32,499
     - 28,096
     - 48,443
     - 38,806

The scan-input hold buffers fall by 94% in the slice (target: at most 820)
and by 93% at the top (at most 2,200); all hold buffers by 84% and 79%. The
cluster would hold 4 x 28,096 + 38,806 = 151,190 placed instances (target: at
most 152,500; release 1.0: 178,439). The other repair buffers stay where they
were (3,332 and 3,442 against 3,241 and 3,454): the setup margins were not
changed. The SLVT share rose to 28.1% in the slice (23.6%) and 23.9% at the top
(19.9%), within the 32% limit.

Power before and after, in mW:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release make
   * - slice sign-off ``power_mw`` (MBIST load at SS)
     - 29.80 (R12)
     - 29.72 (R14)
   * - top sign-off ``power_mw`` (MBIST load at SS)
     - 157.17 (T12)
     - 156.72 (T14)
   * - top's own cells in that figure (sequential, combinational and clock groups)
     - 4.76
     - 4.65
   * - slice alone, functional at TT (``make power-functional``)
     - 24.448 (R12)
     - 24.114 (R14)

The slice's functional power (its own bench's sustained workload at 0.67
requests a cycle, 3,000 cycles, extracted SPEF, TT) falls by 1.4%: internal
19.425, switching 3.789 and leakage 0.900 mW in R14. The sign-off figures move
by 0.3% at most, since the MBIST load is mostly the macros' (152.07 of T14's
156.72 mW). Both rest on the typical-only SRAM views and are estimates.

Trial T15: the mended lookup on T14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A third ECO round at 025908e on T14's ``eco2.odb`` (outside the make, 4
threads, in a folder of its own; the final stage run on its result) found
the endpoints under the crossbar's queues that the first two rounds had
missed:

::

    eco before: WNS 0.0 ps, TNS 0.0 ps, hold WNS -7.8 ps
    eco hold: 4 endpoints get 5 buffers, 0 kept for their setup slack, test controls free
    eco: 9 nets routed again, 0 DRC violations, 943 s
    eco: pass from eco3_physical.odb to eco3.odb, physical edits off
    eco before: WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps

The trial's result holds 38,811 placed instances (786 hold buffers on scan
inputs). Its sign-off, only the timing and clock checks (``signoff run
signoff/sf_cluster.toml --only slack,clocks -j 4`` in a checkout whose build
folder held T15 and R14), passed every slack item and failed port skew as T14
did, since no port register moved:

::

    PASS  slack        105 of 105 items passed, 228 s
    fail port_skew/func/SS/clk: 0.055645 ns (at most 0.05555), u_req_port/_1362_/CLK at 0.4224, mean 0.4781; 1 of 212 port registers over
    figures: period_ns=1.111 setup_slack_ns=0.005889 hold_slack_ns=0.005001
    SIGNOFF FAIL sf_cluster (not signed off): 1 passed; failed: clocks; not run: ...

T15 is a trial: a third round on one database, not what a release make at
025908e would build (whose first two rounds would already see these cells).

The release make's routed databases (``flow/common/picture.tcl``, power grid
and fill left out), slice R14 and top T14:

.. image:: slice_r14_routed.png

.. image:: top_t14_routed.png

The make's own records (``runs/signoff.csv`` written by ``--record``, and
``runs/test_final.rst``) were left in its checkout; the committed copies stay
those of release 1.0, the signed-off release.

Open items
----------

- Release 1.1 is not signed off: T14 misses hold at one crossbar scan hop
  (mended in the ECO stage by 8ab3ea2 and 025908e, tried as T15 above) and
  port skew by 0.1 ps (a row in signoff/pending; not mended: the ECO's port-skew reading and sign-off's
  differ by more than its 45 ps bound allows for). The next step is a release
  make at a commit that mends both. The fix of the lookup changes the ECO
  stage's inputs at both levels, so that make redoes the slice's ECO rounds as
  well.
- The slice's first ECO round routes every net again in R14 (about 47 minutes
  at 8 threads), since its incremental route stops with DRT-1231 there. The
  second round shows that the incremental route runs clean once the clock nets
  have the default rule; the first round keeps the rule, and whether taking it
  off there too avoids DRT-1231 was not tried.
- Setup margins stay as they are (see Setup); power recovery crashed (see T13).
- The cluster's functional power after recovery (T14 with R14's slices) was not
  measured; the slice's was (above).
