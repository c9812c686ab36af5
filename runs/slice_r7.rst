Slice run R7
============

Run R7 is the slice of the closing ``make signoff``, started on an empty build
folder in a clean checkout of commit e4b6cc3. The top's stages were restarted
twice at later commits (see ``runs/top_t5.rst``), whose changes touch only the
top's files, so every slice stage's inputs equal those of the last commit and
make reused them. It took 109 minutes from synthesis to GDS on 8 threads, with
detailed routing alone at 61 minutes.

Changes since R6
----------------

- Each clock gate whose enable is tied high gets a tie cell of its own, placed
  beside it before legalization (three in the slice).
- A last ``repair_design`` with the slew and capacitance margins follows the
  global-route timing rounds, since R6's 16 slew misses sat behind BUFx2
  drivers that those rounds had added.
- The ECO stage swaps the driver of any net over 300 ps of slew to a faster
  flavour.
- The lockup latches may not change flavour (none in the slice).

Stage lines
-----------

::

    placed: 25309 standard cells (3673 um2), 5337 taps, 6 macros, utilization 49.3%, SLVT 24.0%, 132 s
    cts repair: WNS -2.7 ps, TNS -2.7 ps, hold WNS 0.0 ps
    global route: WNS -182.9 ps, TNS -128959.2 ps, hold WNS -74.7 ps
    global route repair_timing 2: WNS -120.9 ps, TNS -81258.3 ps, hold WNS 0.0 ps
    global route final repair_design: WNS -86.4 ps, TNS -50736.8 ps, hold WNS 0.0 ps
    route: 0 DRC violations, 3679 s
    eco before: WNS -94.9 ps, TNS -21245.6 ps, hold WNS 0.0 ps
    eco: 601 setup, 0 hold and 0 slew flavour swaps, setup WNS -94.9 to -26.4 ps, hold WNS 0.0 to 0.0 ps, 252 s
    final: 32498 standard cells (4394 um2), 62699 filler and tap cells, 6 macros

Sign-off (``make signoff-slice``, 4 threads, beside the top's build, 10 minutes) ended
``SIGNOFF FAIL sf_slice``: 25 checks pass, slack fails and electrical fails
only because its pending row had nothing left to excuse.

::

    fail setup/func/SS: -0.030404 ns (at least 0), u_tag_array/u_tag0/u_sram.g_256x128.u_macro/rd_out[67] to u_pipeline/_5874_/D; 270 of 8369 endpoints miss, by 2.31 ns in all
    fail pending/*: nothing fails under the pending row sf_slice:electrical: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - R7
     - limit
   * - setup WNS at SS
     - +13.3 ps
     - -30.4 ps, 270 endpoints, TNS -2.31 ns
     - 0
   * - hold WNS
     - +12.3 ps at FF
     - +14.3 ps at FF
     - 0
   * - slew
     - 16 pins over, worst 365.5 ps
     - none over
     - 320 ps
   * - clock slew at TT
     - pass
     - 40.4 ps
     - 60 ps
   * - utilization, routed
     - 52.1%
     - 52.2%
     - 52% within 2 points
   * - placed instances
     - 32,382
     - 32,498
     -
   * - IR drop
     - 0.168%
     - 0.168%
     - 0.4%

With the pending rows brought up to date (the electrical row removed and the
setup miss listed), ``signoff run signoff/sf_slice.toml -j 4`` on the same
databases ended ``SIGNOFF OPEN sf_slice (not signed off): 27 passed; open:
slack``.

The slew fix worked: the last repair at global route and the slew swaps left
no pin over the limit, and the ECO found none over 300 ps.

Setup
-----

Up to the tree stage R7 repeated R6's figures exactly (the same placed count,
utilization, SLVT share and tree-stage slack), but global routing did not. R6's
two repair rounds ended at 0.0 ps. R7's started from -182.9 ps with 1,785
failing endpoints and ended at -120.9 ps, and the last slew repair brought it to
-86.4 ps. Extraction agreed with the estimate (-94.9 ps), so the miss is real.
The flavour swaps recovered 68 ps and stopped gaining about 1 ps a round, since
most cells on the worst paths were already SLVT or their hold slack was under
the 15 ps guard.

The worst paths are the tag compare from tag macro 0 into stage 5 of the
pipeline, which crosses the slice with two long nets on M2 (the macro's read
bit runs 102 um to its buffer, routed largely on M2 at 63 ohm/um), and paths
inside the hold queue whose launching pointer registers sit behind the tree's
delay buffers, 80 ps later than their capturing registers.

The only inputs of the global-route stage that changed from R6 are three tie
nets, so the cause of the lost convergence is not established. R6's logs did
not survive, so its global-route stage could not be compared step by step. One
difference was seen: the repair_design of this OpenROAD build routes every net
that it buffers again before the next one, and on the top it did not end within
an hour. A trial of the slice's global-route stage with the slew repair on
placement estimates (as the top now does) read -263.2 ps after that repair,
against -254.1 ps, so that repair alone does not explain the loss. The trial was
stopped there, before its timing rounds, when its cores were needed.

Next run
--------

Time in the session allowed no second slice run: the top is built on the
slice's views, so any slice change redoes the top from its floorplan. The next
run should give the global-route repair rounds the long M2 nets of the tag
compare (layer promotion or a buffer beside the macro pins), and balance the
hold queue's pointer branch against its entries branch.
