Slice run R9 and trial X6
=========================

Run R9 is the slice of the ``make signoff`` of commit 1ba067e. It ran in the
build folder of runs R7 and R8 (built from an empty folder in a clean checkout
of commit e4b6cc3, ``runs/slice_r7.rst``); the slice's stages up to fill had the
same inputs and were reused, and make redid the ECO, final, GDS and view stages.

Change since R8
---------------

The ECO stage gained a clock skew step (``flow/common/eco_skew.tcl``) and a
second pass. The first pass makes the flavour swaps, then moves the clock of a
register on a failing path: a launching register is clocked earlier, by
joining a net higher up its own gated branch or by taking the tree's delay
buffers out of its branch, and a capturing register is clocked later, by a
buffer ahead of its clock pin. A move is made only where every register, gate
and macro below the changed pin keeps the setup guard and the hold target plus
5 ps. The new cells are legalized and the changed nets routed again; the
second pass reads the rerouted database, extracted afresh, and makes flavour
swaps alone.

Stage lines
-----------

From ``eco.log`` (first pass) and ``eco_swaps.log`` (second pass):

::

    eco before: WNS -73.1 ps, TNS -17581.3 ps, hold WNS 0.0 ps
    eco setup round 6 (4 swaps): WNS -26.3 ps, TNS -2277.0 ps, hold WNS 0.0 ps
    eco skew: u_hold_queue/_7998_ clocked 53.6 ps earlier at SS (27.3 at FF) from net u_hold_queue/pointer_clk, 0 hold repairs
    eco skew: u_pipeline/_5874_ clocked about 15 ps later with 1 BUFx12_ASAP7_75t_L (expected -16.0 ps)
    eco: 344 setup, 0 hold and 0 slew flavour swaps, setup WNS -73.1 to -26.3 ps, hold WNS 0.0 to 0.0 ps, 258 s
    eco: 1 new cells, hold buffers ahead of 0 endpoints
    eco: 4 cells moved by legalization
    eco: 10 nets routed again, 0 DRC violations, 2129 s
    (second pass) eco before: WNS -35.5 ps, TNS -5513.9 ps, hold WNS 0.0 ps
    (second pass) eco setup round 6 (6 swaps): WNS -25.7 ps, TNS -2101.2 ps, hold WNS 0.0 ps

Sign-off
--------

``make signoff`` ran ``signoff run signoff/sf_slice.toml -j 4 --record`` in the
main checkout:

::

    fail setup/func/SS -0.025743 ns (at least 0), u_hold_queue/_7999_/QN to u_hold_queue/_7521_/D; 259 of 8369 endpoints miss, by 2.101 ns in all
    pass hold/func/FF 0.003945 ns (at least 0), u_hold_queue/_7771_/QN to u_pipeline/_5874_/SI
    SIGNOFF OPEN sf_slice (not signed off): 27 passed; open: slack

.. list-table::
   :header-rows: 1

   * - figure
     - R8
     - R9
     - limit
   * - setup WNS at SS
     - -26.3 ps, 268 endpoints, TNS -2.28 ns
     - -25.7 ps, 259 endpoints, TNS -2.10 ns
     - 0
   * - failing start points
     - ``u_hold_queue/_7998_`` (268)
     - ``u_hold_queue/_7999_`` (259)
     -
   * - tag macro 0 into stage 5 (``u_pipeline/_5874_/D``)
     - met in R8 (failed at -16.0 ps once the pointer branch was early, trial X3)
     - met, with one clock buffer ahead of ``_5874_``
     -
   * - hold WNS at FF
     - +14.3 ps
     - +3.9 ps (``_5874_/SI``)
     - 0
   * - placed instances
     - 32,498
     - 32,499
     -

Cause of the remaining miss
---------------------------

The step read only the worst path to each endpoint. The two pointer registers
``_7998_`` and ``_7999_`` launch into the same endpoints, and ``_7998_`` was the
worse of the two at each of them, so the step saw ``_7998_`` alone and moved it
53.6 ps up its branch; ``_7999_`` stayed behind the two delay buffers of the
pointer branch and now launches every failing path, 25.7 ps short. The stage 5
capture move did what trial X5 had shown: the buffer measured 24.2 ps at SS and
14.7 ps at FF at sign-off, and that register's scan input kept +3.9 ps of hold.

Trial X6
--------

``runs/trials/x6_eco_skew.patch`` (against 1ba067e) changed the step to read
every start point of a failing path from the slack at the outputs of every
register and macro, to take a run of single-fanout delay buffers out from the
bottom, and to use the measured delays of the skew buffer (24 ps at SS, 15 ps
at FF). It ran both ECO passes on R8's filled database in a trial folder (6
threads). The first pass removed ``u_hold_queue/delaybuf_7_clk`` and put five
pointer registers (``u_hold_queue/_7998_``, ``_7999_``, ``u_input_queue/_2222_``,
``_2223_``, ``_2224_``) on the first net of their gate's branch, 24 to 26 ps
earlier each; it left the stage 5 path:

::

    eco skew: u_pipeline/_5874_/D left at -16.0 ps expected, its cone cannot be clocked later
    eco: 5 nets routed again, 0 DRC violations, 2594 s

and the second pass ended at -15.9 ps at one endpoint, tag macro 0 into stage
5. With the measured 15 ps at FF, that register's scan input would have kept
hold at 3.0 ps, under the hold target (3 ps) plus the step's 5 ps margin, and
the slice's ECO had no hold buffer to add there (``ECO_HOLD_BUFFER`` was set
only at the top). X6 was not signed off.

Next run
--------

X6 goes into the flow, with the step's two hold checks made one procedure that
names the pin and reason of a refusal, and with BUFx2 RVT hold buffers as the
ECO stage's default at both levels, so that the stage 5 register's scan input
takes one hold buffer when its clock moves later.
