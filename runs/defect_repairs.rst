Repairs: pseudo-LRU on allocation, BIST hold, req_ready in reset, TAP flops, scan_en timing
===========================================================================================

Four faults of the design and one gap in the constraints were mended together,
and both levels were laid out again (runs R15, R16 and T16).
Each fault got a test of the project's own that failed before the mend and
passes after it.

Faults and fixes
----------------

Pseudo-LRU on allocation (slice)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill did not touch the tree: the row merge wrote the tree bits only for a
hit's idle-cycle write, and the row write of an allocation read and wrote only
the pointer macro of its way's half, while the tree's root lies in pointer
macro 0. With every way allowed, the next miss of a set then displaced the line
that the previous miss had allocated. A row write that leaves its way valid now
points the tree away from its way, and the row write reads and writes both
pointer macros (00d2397).

The slice bench's replace run and the cluster bench's config run now fill a set
and miss into it repeatedly, and fail when a miss displaces one of the last
four lines used. On the RTL before the mend:

::

    BENCH FAIL [2965] miss 2 of line 240000868c displaced 240000858c, the line that the previous miss of set 140 allocated
    BENCH FAIL [4535] 39 of 48 misses into full sets displaced one of the last four distinct lines used
    BENCH FAIL [4637] slice 3 set 230: 10 of 12 misses displaced the line of one of the four misses before

The slice bench's older two-way test counted only a query as a use, so it
required the old behaviour and failed on the mend alone ("the miss of line
2400000464 displaced 2400000164, the line used last"). It now counts a fill as
a use.

BIST start hold (top)
~~~~~~~~~~~~~~~~~~~~~

The controller decided at the end of a three-cycle hold from req_valid
registered at the edges E0 to E2, where E0 enters the hold, while the
registered req_ready is low at E2 to E4. A request offered at E3 or E4 alone
let the run start and erase the filter. The hold now lasts five cycles and
watches req_valid at E2, E3 and E4, and the controller decides at E5
(00d2397). The mbist run offers one query at exactly one of those edges and
requires a refusal, the lines intact and req_ready low from E2 to E6 and high
from E7. Before the mend:

::

    BENCH FAIL [3379] BIST start with a query offered at E3 was not refused: req_ready still low at E12 (E0 to E12 1100000000000)

A run from Update-DR is 2 cycles longer, 3,072 + 2P + 256 + 34 clk cycles.

The mbist run first took E0 to be two edges before the first edge that samples
req_ready low, so its check of req_ready at E2 held by construction and could
not fail. Since e6a8506 it takes E0 from the start's Update-DR instead. The
command request rises at the rising tck edge R that ends Update-DR, two clk
edges load the synchronizer and the next one enters the hold, so E0 is the
second clk edge after the first edge at or after R. The run requires req_ready
to fall inside the window that the interface gives for the command delay,
compares req_ready at E0 to E12 edge by edge in every trial, the one without a
query too, and bounds the end of the run from Update-DR. It takes 18 to 21 s
instead of 18.

req_ready in reset (top)
~~~~~~~~~~~~~~~~~~~~~~~~

req_ready was registered from ``ready_next & ~rst``, so it fell at the edge at
which rst first reset the input register, A + 3 for the first edge A that
samples rst_n low, and a request offered at A + 3 was accepted and lost. The
reset synchronizer now gives ``rst_ahead``, its output one cycle before rst,
and req_ready is cleared from it, so it is low from A + 3 on (00d2397).
req_ready is the cluster's only ready output. The core_reset run lowers rst_n
at four phases of the cycle, idle and in traffic, and requires req_ready low
from A + 3 and rsp_valid and snp_valid low from A + 4. Before the mend:

::

    BENCH FAIL [8961] req_ready is high as edge A+3 samples it (A = 8959, the first edge with rst_n low): the query offered there is taken while the port is in reset

TAP flops on core chains (top, flow)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan swap and stitching kept off the chains only the TAP flops that trst_n
resets. The TAP's data and command registers, its falling-edge TDO flops and
the tck side of the crossing, 101 flops clocked by tck, were stitched into
chains 0 and 8 behind lockup latches, and the shift simulation passed only
because it tied tck to clk. Scan swap now leaves every flop whose clock traces
back to tck as a plain flop, stitching keeps them off the chains and stops on a
scan flop clocked from tck, and the chain description lists them as ``off``
(b3fd093). The shift simulation now drives tck as the integration notes allow,
stopped low and running at 49.985 MHz asynchronous to clk, with the TAP in
Run-Test/Idle (a4e82de). Before the mend, on the stitched top of the same
commit:

::

    shift_sim: error: chain 0: lockup scan_lockup_0_1 after 93 flops does not carry the chain's data, 1312 mismatches
    shift_sim: error: chain 8: lockup scan_lockup_8_10 after 8 flops does not carry the chain's data, 1397 mismatches
    shift_sim: FAIL sf_cluster: 16 chains, failed with tck stopped low and with tck running at 49.985 MHz, asynchronous to clk

After it, on the stitched databases: 6,447 of 6,574 top flops on chains and 127
off, chains of 1,332 to 1,334 (0.15%), 16 lockup latches at the top instead of
18. The bounds from scan_in into tck in the func, capture, mbist and tap
constraints matched no path any more and were removed (bcdbe2f).

scan_en timing (constraints)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every mode held scan_en constant by case analysis, so its 5 ns input delay in
shift constrained nothing and the scan-enable tree was timed in no mode. The
shift constraints of both levels now leave scan_en free (ace1c20), so sign-off
times its paths to every scan-enable and clock-gate test pin at SS and FF.
Flat timing keeps the clock gates' SE pins in shift (ba03b5e) and prints the
settling time from the tester's drive to the latest pin, failing when no path
leaves scan_en or fewer pins are timed than connected (b074d46). Read on the
stitched slice database of R15 alone, with the functional constraints that hold
scan_en at 0, it failed with "no path from scan_en".

Bench checks on bad inputs
--------------------------

Three groups of bench checks had never been seen to fail. Each now fails on a
patched copy of the RTL in the build folder. ``scripts/bench_run`` builds a
level's bench with Verilator on any RTL tree (one thread, no optimization) and
runs the named items, and ``make test-bad-inputs`` and ``make
test-bad-inputs-slow`` expect each failure with its message. The slow target
holds the top's cases, whose bench takes about 100 s to build.

.. list-table::
   :header-rows: 1

   * - check
     - bad input (tests/cases/bench)
     - failure seen
   * - slice run replace, the four "displaced no victim" checks, one part of
       the run each (``+part=two_way``, ``mask``, ``tree``, ``fill``)
     - victim_flag_from_hit.patch: the victim flag tests the hit's state
     - "a third line in set 100 with two allowed ways displaced no victim",
       "a miss to the full set 120 displaced no victim", "a miss to a full set
       displaced no victim", "miss 1 of line 240000118c to the full set 140
       displaced no victim"
   * - top run mbist, req_ready in the hold
     - bist_hold_first_cycle.patch: the hold covers its first cycle only
     - "req_ready is high at E3 of a BIST hold with a query offered at E2"
   * - top run mbist, req_ready at E2
     - bist_ready_late.patch: req_ready falls one cycle late
     - "req_ready is high at E2 of a BIST hold with a query offered at E2"
   * - top run mbist, the command delay
     - command_request_late.patch: the request crosses two synchronizers
     - "req_ready first sampled low at edge 1444, outside edges 1442 to 1443
       of the command delay"
   * - top run mbist, the end of a run
     - bist_drain_long.patch: the drain lasts 11 cycles instead of 8
     - "req_ready rose at edge 10511 after a BIST run, outside edges 10492 to
       10509"
   * - top run tap, commands closer together than the handshake allows
     - command_sent_in_open_handshake.patch: the TAP side sends while the
       previous acknowledge is high
     - "start at spacing 5 not dropped"

The slice's four checks always come second. The per-lookup check reports the
same fault first ("takes a way in state N without a victim"), since a miss that
names no victim in a full set breaks both, so they add no detection of their
own. They are kept. Without ``+part`` the first part reaches the bench's limit
of 20 errors and the later parts never run.

Layout, first make (run R15)
----------------------------

The repairs were laid out by ``make signoff HANDOFF_RUNS="sf_slice=R15
sf_cluster=T16"`` in a clean checkout with an empty build folder, 8 threads,
started at ace1c20. The commits up to bcdbe2f were pulled into the checkout
while the slice's global route and detailed route ran. They change the bench,
documents, flat timing, the top's constraints, scan swap and stitching. The
slice's scan and stitch stages were run on the slice's databases with the new
scripts outside the make first and wrote the same ``scan.odb``,
``stitched.odb`` and chain description byte for byte, so no slice stage that
had run was affected. The make built the slice to GDS and its views, ran the
slice's sign-off and was stopped in the top's global route, which could not
have reached sign-off in the time left. That top has no run of its own. T16
below is the top of the next make.

.. list-table:: Slice
   :header-rows: 1

   * - stage
     - R13, and R14 from the ECO stage
     - R15
   * - tree: standard cells
     - 27,317
     - 27,308
   * - global route: standard cells
     - 28,087
     - 28,635
   * - global route, end: WNS / TNS
     - -50.3 ps / -15.7 ns
     - -82.6 ps / -34.5 ns
   * - detailed route: DRC, run time
     - 0, 5,144 s (4 threads)
     - 0, 3,618 s (8 threads)
   * - ECO round 1, extracted, before: WNS / hold WNS
     - -0.1 / 0.0 ps (R13)
     - -33.6 / -7.2 ps
   * - ECO round 1: incremental route
     - DRT-1231, full route 2,795 s
     - DRT-1231 after 2,006 s, full route 4,263 s, 0 DRC
   * - ECO round 1, after its full route and swaps: WNS / hold WNS
     - 0.0 / -4.8 ps
     - -49.6 / -17.5 ps

The worst setup path after round 1 runs from tag macro 1's ``rd_out[96]``
through the hit compare and the tracker's match into ``u_pipeline/_5708_/D``.
After the full route its first gate alone takes 162.5 ps, because the macro
pin now drives 54.1 fF of wire:

::

    eco: the incremental route stopped: DRT-1231 after 2006 s; every net is routed again in a new session
    eco reroute: 29174 nets routed again, 0 DRC violations, 4263 s
    54.1   30.6  239.8  482.8 v u_tag_array/u_tag1/u_sram.g_256x128.u_macro/rd_out[96] (fakeram_256x128)
     1.8   30.0  162.5  645.3 ^ u_tag_array/_1366_/Y (INVx1_ASAP7_75t_SL)
    eco: 177 setup, 5 hold and 14 slew flavour swaps, setup WNS -62.8 to -49.6 ps, hold WNS -17.5 to -17.5 ps, 331 s

Round 2 found no swap left to make and moved clocks and inserted hold buffers
instead:

::

    eco before: WNS -49.6 ps, TNS -6626.9 ps, hold WNS -17.5 ps
    eco setup round 1 (0 swaps): WNS -49.6 ps, TNS -6626.9 ps, hold WNS -17.5 ps
    eco: 1190 new cells, hold buffers ahead of 458 endpoints
    eco: 2720 cells moved by legalization
    eco: 4608 nets routed again, 0 DRC violations, 1271 s
    eco before: WNS -17.4 ps, TNS -22.5 ps, hold WNS 0.0 ps
    final: 29827 standard cells (4311 um2), 62495 filler and tap cells, 6 macros

The slice's sign-off inside the make failed on the one setup endpoint left,
on port skew after round 2's clock moves, and on slew at pins that the ECO
left over 300 ps:

::

    FAIL  electrical   13 of 25 items passed, 924 s
            fail slew/func/SS: 36 pins over; worst u_row_merge/_5398_/A2 0.5833 ns (at most 0.32), u_tag_array/u_tag0/_474_/A 0.5829 ns (at most 0.32)
    FAIL  slack        69 of 72 items passed, 925 s
            fail setup/func/SS: -0.0174 ns (at least 0), u_tag_array/u_tag1/u_sram.g_256x128.u_macro/rd_out[96] to u_pipeline/_5753_/D; 1 of 8369 endpoints miss, by 0.0174 ns in all
    FAIL  clocks       17 of 20 items passed, 1226 s
            fail port_skew/func/SS/clk: 0.061753 ns (at most 0.05555), _0995_/CLK at 0.2498, mean 0.3116; 2 of 259 port registers over
    SIGNOFF FAIL sf_slice (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, the bench, gate-level simulation, coverage and
mutants with the new tests among them. Hold passed at +2.2 ps, and the sign-off
power figure read 30.04 mW (R14 29.72).

Trial R15a: the first round without the clock rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second round's incremental route converges once the clock nets lose the
tree's double-spacing rule (``eco_rules.tcl``, since 94289b2). The same step
was taken before the first round, outside the make, on R15's filled database
(6 threads): the clock nets were taken to the default rule and ``eco.tcl`` ran
its two passes unchanged. The incremental route finished:

::

    eco rules: non-default rules taken off 205 nets
    eco: 175 setup, 19 hold and 0 slew flavour swaps, setup WNS -33.6 to -18.9 ps, hold WNS -7.2 to 0.0 ps, 465 s
    eco: 14 nets routed again, 0 DRC violations, 1145 s
    eco before: WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps

Its final views and GDS were written with the flow's own scripts
(``final.tcl``, ``gds.tcl``, ``abstract.tcl`` for each corner) in the trial's
folder, and the slice's sign-off ran on them from a checkout of df044a7 (14
threads, without ``--record``). The RTL, bench, constraints and sign-off
configuration of df044a7 are those of 6b095f2, which only changes the ECO
stage:

::

    PASS  electrical   25 of 25 items passed, 155 s
    PASS  slack        72 of 72 items passed, 156 s
    PASS  clocks       20 of 20 items passed, 336 s
    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 4117.2, recorded as 4394.1 (within 87.9)
            fail exceptions: 11, recorded as 12 (within 0.02)
            fail timed_endpoints: 37847, recorded as 34024 (within 680)
    figures: ... cell_area_um2=4117.2 wire_length_um=3.3603e+05 power_mw=29.685 period_ns=1.111 setup_slack_ns=0.005486 hold_slack_ns=0.003476 ...
    SIGNOFF FAIL sf_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed: setup +5.5 ps, hold +3.5 ps at FF, clock
slew 42.9 ps at TT, IR drop 0.169%, 28,637 standard cells (4,117 um2). The
record check compares with the committed ``runs/signoff.csv``, which holds
release 1.0's figures: the hold buffers recovered since then lower the cell
area, and scan_en left free in shift removes one exception (its case analysis)
and times 3,823 more endpoints. A make's sign-off runs with ``--record`` and
writes these figures instead. The trial is outside the make and no top was
built on its views.

``runs/slice_r15a_routed.png`` shows the trial's routed slice, drawn by
``flow/common/picture.tcl`` from its final database.

6b095f2 makes that step part of the ECO stage at both levels; on R15's filled
database it writes the trial's input byte for byte, so the next make's slice
should repeat the trial up to the second round.

Layout, second make (runs R16 and T16)
--------------------------------------

``make signoff HANDOFF_RUNS="sf_slice=R16 sf_cluster=T16"`` ran in a clean
checkout of f801122, 8 threads, in a copy of R15's build folder. Each stage is
redone when the content of its inputs changes, so the slice's stages up to fill
were kept from R15, which had built them from the RTL in an empty folder. The
scan and stitch stages read the new ``scan_clock.tcl`` and ran again, wrote the
same databases, and the stages after them were kept. The ECO stage ran from
R15's filled database:

::

    eco rules: non-default rules taken off 205 nets
    eco before: WNS -33.6 ps, TNS -5446.5 ps, hold WNS -7.2 ps
    eco: 14 nets routed again, 0 DRC violations, 886 s
    flow: sf_slice eco done in 1360 s
    eco: 0 swaps applied to eco2_in.odb
    eco: 0 new cells, hold buffers ahead of 0 endpoints
    final: 28637 standard cells (4117 um2), 63279 filler and tap cells, 6 macros

Its final netlist equals trial R15a's, and its sign-off passed:

::

    PASS  slack        72 of 72 items passed, 560 s
    PASS  clocks       20 of 20 items passed, 1024 s
    figures: ... cell_area_um2=4117.2 wire_length_um=3.3603e+05 power_mw=29.685 period_ns=1.111 setup_slack_ns=0.005486 hold_slack_ns=0.003476 timed_endpoints=37847 exceptions=11 excepted_endpoints=0
    SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Port skew read 29.5 ps at SS (at most 55.55) and clock slew 42.9 ps at TT.

The top's global route then read -300.6 ps at ``scan_out[4]``, the end of a
chain that leaves through slice 1's chain 0:

::

    global route repair_design: WNS -300.6 ps, TNS -16384.4 ps, hold WNS -33.1 ps
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -300.558 |    -4579.6 |   -16384.4 |    556 | scan_out[4]

R16's slow view gives the slice's ``scan_out[0]`` 540 ps after clk, against
435 ps in R15, whose first ECO round had routed every net again. In R16 the
route stage's wires stand: the clock leaf of the chain's last flop
(``u_row_merge/_7867_``) takes 120.3 ps against 61.4, and the first buffer
after it drives 27.3 fF against 8.8 (a report on each final database with the
shift constraints at SS). The top's constraints gave scan_out half the clk
period at speed, more than the specification asks: the tester samples scan_out
only while shifting at 100 MHz, where it has 5 ns. T14 had read -185.4 ps at
the same port at global route, which its ECO stage's port repeaters mended, but
the 105 ps more from the slice left little room for them. 5a018c2 gives scan_out the
whole period at speed in the top's func, capture, mbist and tap constraints and
in the sign-off configuration, and the integration notes give both budgets. An
early sign-off of the top's synthesized netlist at 5a018c2 passed sdc,
constrained and exceptions. The make was stopped at 03:59 and started again
at 5a018c2 in the same folder. It kept every slice stage, ran the slice's
sign-off again (SIGNOFF PASS, the same figures) and built the top from
synthesis. After the tree the top read -62.6 ps (R15's make -77.4 ps), no
longer at a scan port.

The top T16 then ran to its second ECO round:

.. list-table::
   :header-rows: 1

   * - stage
     - T16
   * - tree repair: WNS
     - -62.6 ps
   * - global route: standard cells, end WNS, overflow, run time
     - 39,190; -100.7 ps (clock-gate enable of ``u_table/u_update/u_read_gate``); none; 2,014 s
   * - detailed route: DRC, run time
     - 0, 1,974 s
   * - ECO round 1, before: WNS / hold WNS
     - -64.5 / -14.6 ps
   * - ECO round 1: clock edits, hold endpoints, new cells
     - 65, 1,708, 3,873
   * - ECO round 1: incremental route
     - stopped with DRT-1231 after 1,602 s, at ``u_table/u_xbar/g_queue[2].u_queue/_2798_/SE``
   * - ECO round 1: full route
     - 37,582 nets, 0 DRC, 2,411 s (the ECO stage 4,712 s)
   * - ECO round 1, swaps pass: WNS before / after, hold WNS
     - -118.7 / -101.8 ps, -35.5 ps
   * - ECO round 2
     - started; the machine that ran the make was shut down during it, so T16 has no final database and no sign-off

After the full route the top read 54 ps of setup worse than before its edits,
as R15's slice had after its own. 4cdc371 therefore tries the incremental
route once more before it routes every net: the route's log is kept, since
OpenROAD raises DRT-1231 with its code alone, the nets on the cells of the
pins that its error lines name lose their wires, and the incremental route
runs again from the same database in a new session. Only where that stops
too are all nets routed again.

Layout, third make (runs R17 and T17)
-------------------------------------

The build machine was replaced before the next session, so the third make,
``make signoff HANDOFF_RUNS="sf_slice=R17 sf_cluster=T17"``, started from an
empty build folder in a clean checkout of ee59a6d, at 8 threads; 4cdc371,
which changes only the ECO stage's files, was pulled in during the slice's
placement. The slice's
stages repeated R15's figures: 27,308 cells after the tree, 28,635 cells and
-82.6 ps at the end of global route (no overflow), 0 DRC after the route.

The new reroute session was tried outside the make on a copy of R17's routed
slice, with a made-up reason naming ``_0981_/SE``. It took the wires off the 5
nets of that cell and routed again; that route, on a database whose clock nets
still had their non-default rule, stopped with DRT-1231 at another pin
(``_1070_/SI``) after 3,241 s, and the session wrote both reasons and ended as
it should, leaving the full route to the next session. The trial had first
stopped at a Tcl parse error in that branch, whose token split had lost its
escapes; e8c427c mends it. The make was stopped as the slice's ECO stage began
and started again at e8c427c, so the ECO stage ran with the mended file, and
once more, at 10 threads, in the slice's second ECO round, so that the top
would build on 10 threads beside the slice's sign-off on 5. The thread count
is not part of a stage's inputs.

The slice's ECO stage repeated R16's: ``eco before: WNS -33.6 ps, TNS -5446.5
ps, hold WNS -7.2 ps``, 14 nets routed again incrementally with 0 DRC
violations (923 s), and a second round with no new cells. Its sign-off in the
make:

::

    figures: ... cell_area_um2=4117.2 wire_length_um=3.3603e+05 power_mw=29.685 period_ns=1.111 setup_slack_ns=0.005486 hold_slack_ns=0.003476 timed_endpoints=37847 exceptions=11 excepted_endpoints=0
    SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/slice_r17_routed.png`` shows R17's routed slice, drawn by
``flow/common/picture.tcl`` from its final database.

The top T17 was built on R17's views. After the tree it read -62.6 ps with
38,195 cells, as T16 did.
Global route ended at -100.7 ps with 39,190 cells and no overflow (1,642 s),
and the route with 0 DRC violations (1,901 s), at 10 threads. Its first ECO
round read the same figures as T16's:

::

    eco before: WNS -64.5 ps, TNS -921.8 ps, hold WNS -14.6 ps
    eco: 53 setup, 8 hold and 54 slew flavour swaps, setup WNS -64.5 to -57.9 ps, hold WNS -14.6 to -12.4 ps, 512 s
    eco skew: 65 clock edits, 1669 hold endpoints to repair with them
    eco hold: 1708 endpoints get 3774 buffers, 0 kept for their setup slack, test controls free
    eco: 3873 new cells, hold buffers ahead of 1708 endpoints
    eco: 4188 cells moved by legalization
    eco: the incremental route stopped: DRT-1231 [ERROR DRT-1231] Pin u_table/u_xbar/g_queue\[2\].u_queue/_2798_/SE does not have access point after 1376 s
    eco reroute: ... 3 nets on u_table/u_xbar/g_queue\[2\].u_queue/_2798_ lose their wires, and it runs again

The route stopped at the start of its third pass, at the same pin as in T16.
Most of the round's hold endpoints come from its own clock edits (1,669 of
1,708), and its 3,873 new cells moved 4,188 placed cells in legalization, so
the incremental route had most of the top's wires to mend. The second
incremental route, without the wires of that cell's three nets, stopped the
same way at another scan-enable pin after 1,414 s:

::

    eco reroute: the incremental route stopped again: DRT-1231 [ERROR DRT-1231] Pin u_table/u_update/u_free/_8684_/SE does not have access point after 1414 s
    eco reroute: ... 37582 nets lose their wires

and the full route began. The new session thus cost the top 24 minutes
without getting past the error; each stop was at the SE pin of a scan flop in
the table, at a different cell each time. The first incremental route's log
line still says that every net is routed again next, which since 4cdc371 is
the third session, not the second.

T17 was not finished: at the end of the working session its full route was
in its first pass, and a top that had still to finish that route, its second
ECO round, its GDS and its sign-off could not end in the time left. The make
was stopped there; T17 has no sign-off, and the flat timing, the tests on the
final netlists, the hand-off and the scan_en settling time of a routed
cluster are still to come.

Layout, fourth make (runs R18, T18 and T19)
-------------------------------------------

T17's first ECO round had made most of its own hold work. Its log gives each
clock move's hold endpoints: 43 of its 65 moves cost one endpoint, six none and
one three, while 15 moves cost 49 to 116 each: 13 crossbar clock gates clocked
24 to 48 ps later and two delay buffers taken out of macro branches. Nearly all
of those endpoints were scan inputs of the shifted registers (1,652 of the
round's 1,708 hold endpoints are SI pins). 676bff4 makes no move that would
leave more than ECO_SKEW_HOLD_ENDS (16) pins to hold buffers. Every move of
R17's slice rounds cost one endpoint or none, so the slice's ECO makes the same
edits as before. The two cells whose SE pins DRT-1231 named in T16 and T17
(``_2798_`` and ``_8684_``) had not moved in legalization; new hold buffers
stood in the rows next to the first.

The fourth make, ``make signoff FLOW_THREADS=8 HANDOFF_RUNS="sf_slice=R18
sf_cluster=T18"``, ran at 676bff4 in a copy of R17's build folder. The slice's
ECO stages ran again, since their inputs had changed, and made R17's edits:
R18's ECO database, final database, GDS, netlist, SPEF, LEF and three Liberty
views are byte for byte R17's, and its sign-off in the make gave ``SIGNOFF PASS
sf_slice: 28 passed`` with R17's figures (``--record`` left the slice's rows of
``runs/signoff.csv`` unchanged). The top kept T17's stages up to fill by their
hashes and ran both ECO rounds with the bound (run T18):

.. list-table::
   :header-rows: 1

   * - ECO round
     - T17
     - T18
   * - 1, before / after swaps: WNS
     - -64.5 / -57.9 ps
     - -64.5 / -57.9 ps
   * - 1: clock moves, their hold endpoints
     - 65, 1,669
     - 56, 52
   * - 1: hold buffers, endpoints, new cells, cells moved
     - 3,774 at 1,708, 3,873, 4,188
     - 122 at 91, 207, 298
   * - 1: route
     - DRT-1231 twice (1,376 s, 1,414 s), then every net
     - 516 nets incrementally, 0 DRC, 1,534 s
   * - 1, swaps pass: WNS before / after, hold WNS
     - not reached
     - -109.8 / -93.1 ps, -26.8 ps
   * - 2: clock moves, hold buffers, new cells, route
     - not reached
     - 5, 11 at 5 endpoints, 14, 32 nets incrementally, 0 DRC, 1,451 s
   * - 2, swaps pass: WNS, hold WNS
     - not reached
     - -107.4 ps, 0.0 ps

The bound took the round's hold work from 1,708 endpoints to 91 and its route
from a stop to 25 minutes, but the moves that it kept did not give the setup
that they promised. Before the edits the worst path ran from the flag register
``u_table/u_update/_13643_`` into the enable of the update engine's read gate
(-57.9 ps); 18 flag registers were clocked 37 to 74 ps earlier by joining their
gate's output net (7) or its first tree net (11). After the route the worst path
ran from another flag register, ``_13678_``, which the ECO had left on its
branch (its inputs had 60.5 ps of setup slack for a 75.4 ps move), into the same
enable, at -109.8 ps. In the final database the flag gate's clock-to-output
takes 93 ps, against 34 ps on T17's global routes, with seven registers' clock
pins now on its output net, so ``_13678_`` and the other registers that stayed
on the gate's tree are clocked later than the round counted. A move's load on
the net that it joins is not counted against the other sinks of that net, and
the second round found no move for ``_13678_``.

T18 reached GDS and sign-off, the first top of the repairs to do so (39,410
cells, 5,810 um2):

::

    FAIL  slack        101 of 105 items passed
            fail setup/func/SS: -0.10742 ns (at least 0), u_table/u_update/_13678_/QN to u_table/u_update/u_read_gate.u_icg/ENA; 19 of 14335 endpoints miss, by 0.4664 ns in all
    FAIL  clocks       23 of 40 items passed
            fail port_skew/func/SS/clk: 0.097502 ns (at most 0.05555), u_table/u_update/_14949_/CLK at 0.5405, mean 0.443; 1 of 213 port registers over
            fail slew/func/TT: 94.212 ps (at most 60), u_table/u_update/_13663_/CLK; 9 of 6590 pins over
    FAIL  sdc          44 of 48 items passed
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
    SIGNOFF FAIL sf_cluster (not signed off): 26 passed; failed: slack, clocks, sdc; not applicable: frozen, antenna, rebuilt, faults, record

The other 26 checks passed, drc, lvs, equiv, bench, gatesim, crossings,
mutants, coverage, ir and power among them; hold passed at every corner
(+5.0 ps). The 19 setup endpoints are the read and flag gates' enables from
``_13678_`` (-107.4 and -91.0 ps) and crossbar entry gates fed from
``u_slice0/tbl_req_op[1]`` (-36.4 ps and less). The clock-slew pins are flag
registers that the ECO moved to the flag gate's first tree net, whose new
wires the move did not time at TT. The port-skew register, ``_14949_``, was
already 118.7 ps from the port mean in T17's ECO, where no buffer of its tree
was within reach. The sdc failure is the at-speed scan_out budget of 5a018c2:
its output delay of 0 gives the outside the whole period, and the sign-off wants
a -max above 0 there. An early sign-off cannot see it, since it leaves the
stitched scan ports out.

The rest of the make ran on T18 and R18. Flat timing (both final netlists, one
stitched SPEF) fails as the top's sign-off does, at -107.4 ps at SS in func,
capture and mbist, and at FF it finds a hold miss that neither level's own
sign-off sees: ``rsp_data[17]`` at -4.5 ps (-5.5 ps in mbist), an output whose
budget counts, in the flat netlist, from a register inside slice 3
(``u_slice3/u_row_merge/_7946_/CLK``, 285.1 ps at FF) that stands at the
mean arrival of every register, while the top's port registers are clocked at
about 233 ps. In shift the flat run gives scan_en's settling time, which
the integration notes now state:

::

    flat: scan_en times 22093 of 22093 scan-enable pins and settles in 832.0 ps at SS (u_slice1/u_row_merge/_8020_/SE), setup slack 3985.8 ps
    flat: PASS shift at SS
    flat: scan_en times 22093 of 22093 scan-enable pins and settles in 531.0 ps at FF (u_slice1/u_row_merge/_8020_/SE), setup slack 4369.8 ps
    flat: FAIL shift at FF, hold -4.5 ps (paths in build/flat/flat.shift.FF.timing)

The flat run with the slices' parasitics left out failed as it should (115,680
drivers without parasitics). The tests on the final netlists all pass
(``runs/test_final.rst``, written by ``make test-record SCAN_STAGE=final`` in
the make): the 16 chains of the top shift as described with tck stopped low and
with tck running at 49.985 MHz, asynchronous to clk, the 4 chains of the
slice shift, BIST runs 36,120 cycles from the start's Update-DR to req_ready
and finds its 130 faults in 9 runs on the netlist, reset leaves no control
output unknown, and every check fails on its bad input. SLVT is 27.4% of the
slice's cells and 24.9% of the top's. The make wrote the hand-off views from
T18 into the build folder; since T18 is not signed off, ``doc/handoff`` keeps
release 1.0's tables. The cluster holds 4 x 28,637 + 39,410 = 153,958 placed
instances, over release 1.1's 152,500. ``runs/top_t18_routed.png`` shows the
routed top, drawn by ``flow/common/picture.tcl`` from its final database.

The top's clock tree: slices ahead of their balance point (run T19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On T17's global routes 93 of the top's 101 failing setup endpoints started at
slice outputs, the worst at ``u_slice0/tbl_req_op[1]`` (-100.7 ps, into the
crossbar's entry clock gates; the worst from slices 1 to 3 -39.4, -38.0 and
-10.5 ps), while every slice input kept 86 ps or more of setup slack at SS and
the paths from the slices' outputs 20 ps or more of hold slack at FF. The tree
builder clocks a slice at the registers' mean arrival less the slice's mean
insertion delay (252.7 ps), but a slice's insertion spreads from 177 to 344 ps
(its Liberty's minimum and maximum clock-tree paths), and ``tbl_req_op`` leaves
the slice 512 ps after its clock pin. 48d8677 adds to the top's ``cts_repair`` hook a step
that hangs each slice's branch on every tap that arrives no later than its own
(the nets between the clock port and the root buffer count as taps here too),
and keeps the one that brings its clock pin nearest 40 ps ahead of that target,
if that is earlier than where it stands.

The hook was tried on the CTS stage alone, on T17's stitched database (three
threads, outside the make): slices 0 and 2 moved from 261 and 258 ps to 174 ps,
slice 3 from 287 to 265 ps, and slice 1 stayed at 272 ps, since every earlier
tap stands in the die's west half and a branch from there to the east slices
is longer than it gains; after the tree's repair TNS was -154.8 ps against
T17's -576.1 ps, with the same WNS (-62.6 ps, the read gate's enable), and
38,544 cells against 38,195. The make that followed, ``make cluster-gds
FLOW_THREADS=7`` at 48d8677 in a copy of R18's build folder (run T19), ran
placement again (its database came out as T17's, so stitching was kept) and
built the rest of the top:

.. list-table::
   :header-rows: 1

   * - stage
     - T17
     - T19
   * - tree repair: WNS, TNS, cells
     - -62.6 ps, -0.58 ns, 38,195
     - -62.6 ps, -0.15 ns, 38,544
   * - global route: end WNS, TNS, cells, overflow
     - -100.7 ps, -3.58 ns, 39,190, none
     - -96.4 ps, -1.40 ns, 39,457, none
   * - detailed route
     - 0 DRC, 1,901 s (10 threads)
     - 0 DRC, 2,713 s (7 threads)
   * - ECO round 1, before: WNS, TNS, hold WNS
     - -64.5 ps, -0.92 ns, -14.6 ps
     - -70.7 ps, -0.34 ns, -22.1 ps

The slices' outputs no longer lead: after the round's swaps (-68.1 ps, TNS
-0.30 ns) the ECO's failing start points were the update engine's flag
registers and the table ways' vector macros into the assembly registers. The
ECO stage then stopped in its clock moves with STA-2200: a launch move's hold
paths reached ``rsp_data[17]``, an output port, which the move's lookup took for
an instance pin. d82d50c counts such an end with its port's slack and refuses
the move, since no hold buffer goes at a port; T17's, T18's and the slices'
rounds met no such end. The make stopped there, so T19 has no final database.

Trial T19a ran T19's first ECO round at d82d50c outside the make (eight
threads), from T19's filled database: 17 clock moves with 14 hold endpoints
(eight of them flag registers joining their gate's tree higher up), 69 hold
buffers at 52 endpoints, 118 new cells, 151 cells moved by legalization, and 266
nets routed incrementally with 0 DRC violations in 1,759 s. The port end now
refuses its move (``rsp_data[17] would hold at 5.2 ps against 10.0 (an output
port, which takes no hold buffer here)``). After the route the round's swaps
pass read -118.8 ps and, after 29 swaps, -102.2 ps (TNS -0.36 ns), again at the read gate's
enable from ``_13678_`` (clocked at 490.8 ps, the gate at 268.6 ps), with hold
at -34.1 ps. No slice output is among the failing start points. What stands
between the top and its setup is thus the update engine's gate enables and the
ECO's moves of the flag registers, as in T18; the trial went no further.

The at-speed scan_out budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T18's sdc failure is the at-speed scan_out budget: an output delay of 0 gives
the outside the whole period, and the sign-off wants a -max above 0. b8148ad
gives the outside 111 ps, a tenth of the period, in func, capture, mbist and
tap, and the scan ports' at-speed entry of the sign-off configuration the same
bound. ``signoff run signoff/sf_cluster.toml --only sdc,slack`` with those files,
in a clone on T18's databases and with its own ``--out``, gave:

::

    FAIL  slack        101 of 105 items passed, 204 s
            fail setup/func/SS: -0.10742 ns (at least 0), u_table/u_update/_13678_/QN to u_table/u_update/u_read_gate.u_icg/ENA; 19 of 14335 endpoints miss, by 0.4664 ns in all
    PASS  sdc          48 of 48 items passed, 475 s

The slack is T18's own, so scan_out meets the new budget in T18's layout. No top
has been built with these constraints.

Layout, fifth make (runs R20 and T20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changes went into the fifth make, each aimed at a miss of T18 whose cause
was read from its paths:

- The update engine's read and flag gates (350cb5f). T18's worst setup path ran
  from the flag register ``_13678_``, clocked 516 ps after the clock edge at the
  end of the flag gate's tree, through 935 ps of issue choice (``issue_any``) into
  the read gate's enable, whose gate is clocked at 391 ps, with 55.7 ps of enable
  setup. The read gate now opens on ``read_valid``, ``count_valid`` or any pending
  find or decrement, a superset of ``issue_any`` a few gates from the flag
  registers; the flag gate on a non-zero fill in place of ``issue_any`` and
  ``head_done``. In a cycle that a gate now opens without an issue or a
  retirement, the flag registers load their own values, ``read_valid``,
  ``read_ports``, ``read_find`` and ``read_risky`` load the zeros that they hold
  already, and the read stage's other fields are read only behind ``read_valid``
  or ``count_valid``. The top's bench (16 of 16 runs), coverage (3 of 3) and
  mutants (2 of 2) pass with it (``signoff run --only lock,design,bench`` and
  ``--only mutants,coverage`` at 350cb5f, own ``--out``).
- Port registers at the tree stage (07df1bc, 46db0b4). T18's port-skew miss was
  the head of chain 12, three levels down the compare gate's tree. The top's
  ``cts_repair`` hook now sources ``flow/sf_cluster/port_skew.tcl``, which finds
  the port registers by the ECO's walk, and moves each one more than 45 ps from
  their mean arrival to another net of its own tree, or, when late and no net
  takes it, onto a buffer of its own beside its clock gate; a move stands only
  with the register inside the bound and the net's loads under 52 ps of slew at
  SS. On T19's tree database (outside the make) the same chain head stood
  87.0 ps after the mean of 213 port registers; joining the gate's own output
  read 158.6 ps of slew and its first buffer's net 86.6 ps, and its own buffer
  brought it to 32.2 ps.
- Flat timing's port budgets (7f82835). Linked flat, the constraints' reference
  register for the port budgets came from the mean of every register, slice
  registers included. ``scripts/flat_timing.tcl`` now takes the top register
  nearest the mean of the top's own registers, as the top's sign-off does with
  the slices read by their views. On T18 with R18 (func at FF, outside the make)
  the reference became a crossbar queue register 0.0 ps from the mean of 6,463
  top registers (279.7 ps), and hold went from -4.5 ps to 0.0 ps (PASS).

The make, ``make slice-views FLOW_THREADS=8`` beside ``make cluster-synth`` at
350cb5f and then ``make signoff FLOW_THREADS=10 SIGNOFF_THREADS=8`` at 46db0b4,
ran in a copy of R18's build folder (runs R20 and T20). The slice's ECO stages
ran again, since d82d50c changed the ECO's clock moves, and wrote R18's
databases byte for byte (``eco.odb`` and ``final.odb`` compared equal), so the
slice's later stages and its views were kept by their hashes; the slice's
sign-off in the make gave SIGNOFF PASS sf_slice with R17's figures. The top was
built from synthesis:

.. list-table::
   :header-rows: 1

   * - stage
     - T19
     - T20
   * - tree repair: WNS, TNS, cells
     - -62.6 ps, -0.15 ns, 38,544
     - -21.7 ps, -0.05 ns, 38,073
   * - global route: end WNS, TNS, cells, overflow, time
     - -96.4 ps, -1.40 ns, 39,457, none, 2,958 s
     - -41.2 ps, -0.13 ns, 38,809, none, 1,111 s
   * - detailed route
     - 0 DRC, 2,713 s (7 threads)
     - 0 DRC, 1,855 s (10 threads)
   * - ECO round 1, before: WNS, TNS, hold WNS
     - -70.7 ps, -0.34 ns, -22.1 ps
     - -25.3 ps, -0.04 ns, -1.2 ps

At the tree stage the port-skew step moved two registers: the head of a chain
in the compare gate's tree (``u_table/u_update/_15233_``, 62.3 ps after the
mean of 544.3 ps) onto a buffer of its own beside the gate (11.0 ps after it;
the gate's first buffer's net read 116.2 ps of slew and was refused), and a
register of the TAP bridge's status gate from 50.0 to 16.0 ps. The slices'
branches stayed 0.7 to 15.7 ps ahead of their balance points, since no tap
brought them nearer 40 ps ahead (T19 moved slices 0 and 2 to 174 ps). Global
route ended at -41.2 ps with five failing endpoints, all from way 0's vector
macro (clocked at 590.7 ps on the global-route estimate) into the assembly
registers (at 493.3 ps); no update-engine gate enable was among them.

The first ECO round made 40 flavour swaps (-25.3 to -16.6 ps), clocked three
assembly registers later with one BUFx12 each, put hold buffers ahead of 33
endpoints (73 new cells, 91 cells moved by legalization) and repeaters on the
16 scan_out wires, and routed 167 nets incrementally with 0 DRC violations in
1,441 s; after it setup and hold were met on the extraction. The second round
clocked one assembly register later again (its expected slack 2.1 ps, under the
5 ps target), buffered 4 hold endpoints (6 new cells) and routed 12 nets
incrementally with 0 DRC violations in 1,520 s. Neither round moved a port
register (the 213 port registers' mean at 498.4 ps, none over 37.5 ps from it)
or a clock pin for slew. The final top holds 38,888 standard cells (5,724 um2).

T20's sign-off in the make failed three checks, none of them on timing:

::

    FAIL  electrical   16 of 31 items passed
            fail slew/func/SS: 1 pins over; worst u_table/u_way3/u_vector/_203_/A2 0.3437 ns (at most 0.32)
    FAIL  slack        105 of 106 items passed
            fail pending/*: nothing fails under the pending row sf_cluster:slack: remove the row
    FAIL  clocks       40 of 42 items passed
            fail pending/slew/*/TT: nothing fails under the pending row sf_cluster:clocks:slew/*/TT: remove the row
            fail pending/port_skew/*/*/clk: nothing fails under the pending row sf_cluster:clocks:port_skew/*/*/clk: remove the row
    SIGNOFF FAIL sf_cluster (not signed off): 26 passed; failed: slack, clocks, electrical

Setup was +9.5 ps at SS and hold +5.0 ps at FF in every mode, clock slew
54.8 ps at TT, IR drop 1.61% and power 156.46 mW (151.94 mW of it the
macros'); drc, lvs, equiv, bench, gatesim, crossings, mutants and coverage
passed. 12640e1 removes the three rows. The slew miss is one net: place4639
(BUFx5, 70.4 ps at its output) drives eight loads over 105 um, and its far
load reads 343.7 ps. The ECO stage swaps flavours alone against slew, and a
faster driver does not shorten the wire, so bbacfdd to ef28c06 add a slew
repair stage to the top after its ECO rounds (``flow/sf_cluster/slew_repair.tcl``;
the top's final stage reads its database). It extracts the ECO's last database,
finds each net whose wire takes a cell load over 300 ps at SS, and gives it a
BUFx4 at the centroid of its far loads; the edits and their incremental route
run in a session of their own, as the ECO's do. A first version that routed
in the session that had extracted the database took every net for unrouted
(1,095,872 violations at 80% of the first iteration) and was stopped. On T20's
database the stage buffered two nets (343.7 ps, and 300.9 ps at a load of
place5673, whose far loads had 187.3 and 591.4 ps of setup slack). It also
reports 17 nets that reach slice pins at over 300 ps (at most 470.5 ps, the
slices' BIST and way-mask inputs); the slices' views give their pins no slew
limit, sign-off does not judge them, and the stage leaves them.

Flat timing of T20 with R20 passed shift at SS and FF and every mode at FF
(output hold now counts from the top's registers), but missed setup by 2.2 ps
at SS in func, capture and mbist (tap was running when the make was stopped):
the lockup latch ``scan_lockup_13_14`` (DLLx1, clocked on the falling edge)
drives 14.2 fF to slice 3's scan input with 226.5 ps of slew, and inside the
slice the path runs through the port buffer and four hold buffers to
``u_slice3/u_row_merge/_7865_/SI``. The top's sign-off times that pin by the
slice's view and passes it; flat, the slice's wire and buffers at that input
slew read 2.2 ps longer than the window. scan_en settled at all 22,093
scan-enable pins in 775.0 ps at SS and 496.2 ps at FF.

The slew repair stage itself needed three tries on T20's database, all
outside a make's sign-off: the first stopped in its route with DRT-0222 (the
tied clock gates' enables were still freed, so no guide reached their tie
pins); the second routed in the session that had extracted and timed the
database and took every net for unrouted, and was stopped; the third, with the
edits and the route in a session of their own, routed 8 nets with 0 DRC
violations in 1,363 s, but timing the result in that same session (the tied
gates freed, extraction, the gates tied again) left the seven tie nets without
their wire connections at the gates' enables, and the sign-off run on it
stopped at its parasitics check (7 of 39,556 loaded nets open), so that run
was stopped too. 788297c writes the database right after the route, as the
ECO's route session does. 971f119 and 98cf29f add the lockup latches: each one
that drives a slice's scan input takes the SLVT flavour in the same session,
which needs no routing, and the chain description names the new cell (12 of
the 16 latches on T20's database).

Run T21 is that stage on T20's database (``make cluster-gds FLOW_THREADS=12`` at
98cf29f in a copy of T20's build folder), then ``make signoff-cluster``,
``make flat-timing``, ``make flat-timing-bad``, ``make floorplan-final``,
``make test-final`` at 98cf29f side by side, and ``make handoff`` after the
sign-off. The
slice's final stage ran again, since ``flow/common/final.tcl`` now takes the
database it reads from the make, and wrote R20's netlist, DEF and database
byte for byte, so the slice's views and its sign-off (R20) stand.

T21's sign-off (``make signoff-cluster``, ten threads):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 378 s
    PASS  electrical   31 of 31 items passed, 380 s
    PASS  crossings    16 of 16 items passed, 392 s
    PASS  slack        105 of 105 items passed, 393 s
    PASS  corners      20 of 20 items passed, 393 s
    PASS  power        4 of 4 items passed, 428 s
    PASS  coverage     3 of 3 items passed, 437 s
    PASS  bench        16 of 16 items passed, 476 s
    PASS  macros       15 of 15 items passed, 517 s
    PASS  ir           2 of 2 items passed, 628 s
    PASS  gatesim      24 of 24 items passed, 670 s
    PASS  lvs          7 of 7 items passed, 672 s
    PASS  constrained  40 of 40 items passed, 690 s
    PASS  clocks       40 of 40 items passed, 690 s
    PASS  exceptions   3 of 3 items passed, 690 s
    PASS  sdc          48 of 48 items passed, 690 s
    PASS  routing      5 of 5 items passed, 730 s
    PASS  rtl          7 of 7 items passed, 1093 s
    PASS  mutants      2 of 2 items passed, 1339 s
    PASS  drc          3 of 3 items passed, 2102 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +9.5 ps at SS and hold +5.1 ps at FF in every mode; clock slew is
54.8 ps at TT (``u_table/u_update/_14380_/CLK``, limit 60); port skew is
40.4 ps at SS in func (``u_table/u_update/_15034_``, limit 55.55); IR drop
1.61%; 156.46 mW at the MBIST load, 151.94 mW of it the macros'. The record
(``runs/signoff.csv``) holds its figures. Flat timing of T21 with R20 is met
in func, shift, capture, mbist and tap at SS and FF with every driver
annotated, and the bad input (the top's SPEF alone) fails on its 115,680
unannotated drivers as it should; in shift scan_en settles at all 22,093
scan-enable pins in 775.0 ps at SS and 496.2 ps at FF. The tests on T21's and R20's final netlists pass (``runs/test_final.rst``): 16 top chains
shift with tck stopped and running at 49.985 MHz and 4 slice chains with no tck
port, the chain description holds the 12 swapped lockup latches, BIST runs
36,120 cycles and finds its 130 faults in 9 runs, no control output is unknown
after reset, SLVT is 27.4% of the slice's cells and 23.3% of the top's, and each
check fails on its bad input. The netlist BIST part ran again with ten runs at
a time after its two-at-a-time run was stopped for time. ``make handoff``
wrote both levels' views (``HANDOFF_RUNS="sf_slice=R20 sf_cluster=T21"``), and
``doc/handoff`` now holds T21's tables. The cluster holds 4 x 28,637 + 38,890
= 153,438 placed instances, over release 1.1's 152,500.
