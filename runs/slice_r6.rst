Slice run R6
============

Run R6 is the slice of the closing ``make signoff``. It was started on an empty
build folder in a clean checkout of commit dbf2b66 and ran from synthesis to
fill with that flow. The ECO stage and everything after it ran with the flow of
commit b0b766c, whose changes touch only the ECO stage (see below), so every
stage's inputs equal those of the later commits. It was the first run with the
fixed outline, the wire model fitted to extraction, a tie cell for every
constant and the ECO stage in the chain to GDS.

Cause of R4's setup miss
------------------------

R4 met setup at global route with a 35 ps margin and missed it by 38.0 ps
after routing. On R4's routed database, the same worst path read:

::

    spef: WNS -38.0 ps, TNS -1387.7 ps, hold WNS 0.0 ps
    placement estimate: WNS -164.3 ps, TNS -11779.5 ps, hold WNS 0.0 ps
    groute estimate: WNS -18.9 ps, TNS -722.7 ps, hold WNS 0.0 ps

A fit of the extracted resistance and capacitance of R4's 32,472 routed signal
nets against their length on each layer gave:

.. list-table::
   :header-rows: 1

   * - layer
     - extracted R (ohm/um)
     - kit R (ohm/um)
     - extracted C (fF/um)
     - kit C (fF/um)
   * - M2
     - 63.2
     - 46.2
     - 0.176
     - 0.185
   * - M3
     - 53.3
     - 36.3
     - 0.155
     - 0.154
   * - M4
     - 30.9
     - 20.3
     - 0.220
     - 0.189
   * - M5
     - 19.5
     - 19.3
     - 0.197
     - 0.172
   * - M6
     - 12.6
     - 11.9
     - 0.188
     - 0.176

The clock nets averaged 51 ohm/um, since half of their wire runs on M2 and M3
near the registers, where the flow's clock model assumed M5 (19 ohm/um). The tree
below the row merge's clock gate was therefore built with level buffers beside
the gate driving 9 to 14 leaf buffers spread over 40 um each, whose inputs saw
446 to 463 ps. The six wide data nets behind BUFx2 drivers in the tag arrays had
the same cause.

Fix
---

The layer values in rc.tcl are now the fitted ones, and the placement-stage wire
model takes the extracted averages (signal nets over 50 um: 30 ohm and 0.190 fF
per um; clock nets: 51 ohm and 0.175 fF per um). The outline is fixed at
194.4 x 129.6 um from R4's routed area. Each constant gets its own tie cell. The
ECO stage swaps Vt flavours on the extracted routed database, which needs no new
routing, and is part of the chain to GDS.

The ECO stage first wrote its database from the session that had extracted it,
which dropped the router's patches: sign-off of that database failed routing and
DRC with 13,523 M2 minimum-area markers and about 5,000 corner-spacing markers,
and parasitics on three tie nets. The stage now applies its swaps to the filled
database in a session of its own (commit b0b766c), and sign-off of that database
passed routing, DRC, LVS and parasitics.

Stage lines
-----------

::

    floorplan: outline 194.400 x 129.600 um
    placed: 25309 standard cells (3673 um2), 5337 taps, 6 macros, utilization 49.3%, SLVT 24.0%, 143 s
    cts repair: WNS -2.7 ps, TNS -2.7 ps, hold WNS 0.0 ps
    global route repair_timing 2: WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    route: 0 DRC violations, 2997 s
    eco before: WNS -6.6 ps, TNS -13.6 ps, hold WNS 0.0 ps
    eco: 20 setup and 0 hold flavour swaps, setup WNS -6.6 to 0.0 ps, hold WNS 0.0 to 0.0 ps, 116 s
    final: 32382 standard cells (4377 um2), 62956 filler and tap cells, 6 macros

Global route now read the routed slice within 7 ps (R4: 73 ps, the 35 ps
margin and the 38 ps miss).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R6
     - limit
   * - setup WNS at SS (func, capture, mbist)
     - -38.0 ps, 174 endpoints
     - +13.3 ps
     - 0
   * - hold WNS at FF
     - -11.7 ps, 4 endpoints
     - +12.3 ps
     - 0
   * - slew at SS
     - 96 pins, worst 486 ps
     - 16 pins, worst 365.5 ps
     - 320 ps
   * - clock slew at TT
     - within 60 ps
     - 42.6 ps
     - 60 ps
   * - outline, utilization
     - 190.51 x 127.44 um, 54.0%
     - 194.4 x 129.6 um, 52.1%
     - 1.5:1, 52% within 2 points
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
     - 0
   * - placed instances (area)
     - 32,651 (4,363 um2)
     - 32,382 (4,377 um2)
     -
   * - SLVT share
     - 23.7%
     - 25.3%
     - 32%
   * - static drop at the MBIST load
     - within 0.4%
     - 0.168%
     - 0.4%

The 16 pins over the slew limit are data inputs in the pipeline behind BUFx2
drivers of long nets (worst u_pipeline/_4263_/A at 365.5 ps), which global-route
repair passed with its 30 ps slew margin. A flavour swap does not reach them,
and they stand open in the pending list.

Hold buffers
------------

``scripts/count_instances.tcl`` on the final databases:

.. list-table::
   :header-rows: 1

   * - class
     - R4
     - R6
   * - logic
     - 19,290
     - 19,290
   * - flops
     - 3,722
     - 3,722
   * - clock gates
     - 101
     - 101
   * - clock tree
     - 408
     - 412
   * - hold buffers
     - 5,626
     - 5,210
   * - scan enable tree
     - 272
     - 272
   * - other repair buffers
     - 3,229
     - 3,292
   * - ties
     - 3
     - 83
   * - placed
     - 32,651
     - 32,382

Of R6's 5,210 hold buffers, 4,070 end on scan inputs, 260 on flop data inputs
and 2 on macro pins; 1,427 serve other cells. A scan path from one flop's QN to
the next one's SI has almost no data delay, so the 20 ps hold margin of the tree
and global-route repair on top of the specification's 8 ps uncertainty, at both
corners, gives nearly every scan input a buffer. At sign-off R6 holds 12.3 ps of
hold slack at FF.

Experiment X1 repeated R6's tree and global route from R6's stitched database
with the kit's HB delay cells freed for hold repair (the platform's ``*xp*``
pattern bars them):

.. list-table::
   :header-rows: 1

   * - figure at global route
     - R6
     - X1
   * - hold buffers
     - 5,210
     - 3,337
   * - of them on scan inputs
     - 4,070
     - 2,811
   * - setup WNS after the second repair round
     - 0.0 ps
     - -43.9 ps
   * - placed instances
     - 32,382
     - 30,493

The delay cells cut the hold buffers by a third but left setup 44 ps short at
global route, so they were not taken into the flow. Lowering the hold margin is
the other lever and was not tried, since R4 missed hold by 11.7 ps with it.

Not run or not checked
----------------------

X1 was stopped at global route. The slice's sign-off was run twice on R6's
database, once inside ``make signoff`` with the pending rows of R4 still in place
(its slack check then failed only on the stale row), and once after the rows
were updated; the second is the recorded run.
