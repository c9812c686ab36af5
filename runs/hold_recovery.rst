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
with the sign-off's own activity) falls from 157.17 to 37.97 mW with the same
slice views; the cells that went are nearly all hold buffers, so the difference
is theirs in that estimate (the power check's own breakdown was not read).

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
form was not kept either. The ECO route of the flow stops on that error. R13
therefore has final views, GDS and timing views (from the same-session retry)
but no sign-off.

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
are estimates. The sign-off's own figure (``power_mw``, MBIST at SS) fell from
157.17 to 37.97 mW, since its activity toggles every net. The slice's
functional power after recovery was not measured (R13 has no clean ECO
database).

Chains of the trials
~~~~~~~~~~~~~~~~~~~~

``scripts/check_chains`` passed on both trials' final databases against the
descriptions that the tree stage wrote (slice: 4 chains of 930 and 931, every
flop on a chain; top: 16 chains of 1,339 to 1,341, 6,548 of 6,574 flops, the
26 off-chain flops being the TAP registers as before), and ``scripts/shift_sim``
shifted every chain of R13's final slice netlist and of T13's final top
netlist with R12's slices (16 chains, each lockup latch carrying the chain's
data) as described.

Open before release 1.1
-----------------------

- The ECO route's DRT-1231 on R13: neither retry routed clean, so the cause is
  still to be found (what the legalized ECO cells or the router's second pass
  change near that pin, and where the new violations come from); a release make
  whose slice meets it stops in the ECO stage. Then the release make.
- Setup margins stay as they are (see Setup); power recovery crashed (see T13).
- The release make itself: one ``make signoff`` at the commit whose figures the
  README will show, with the size table, hand-off and pictures from it.
