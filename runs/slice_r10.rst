Slice run R10
=============

Run R10 is the slice of the ``make signoff`` of commit 3d93e49, in the build
folder of runs R7 to R9 (built from an empty folder in a clean checkout of
commit e4b6cc3, ``runs/slice_r7.rst``). The slice's stages up to fill had the
same inputs as R7's and were reused; make redid the ECO, final, GDS and view
stages. It is the first slice run signed off: ``SIGNOFF PASS sf_slice``.

Change since R9
---------------

The ECO's clock skew step (``flow/common/eco_skew.tcl``) now:

- reads every start point of a failing path from the setup slack at the
  outputs of every register and macro (trial X6), so that both pointer
  registers of the hold queue are seen, and takes runs of single-fanout delay
  buffers out from the bottom;
- checks the hold of a moved clock's cone in one procedure for both directions,
  which names the pin and the reason when it refuses a move;
- takes BUFx2 RVT hold buffers at both levels by default (``flow/common/eco.tcl``),
  so that a pin that a move would bring under the hold target plus the step's
  margin gets one where its setup allows. On R9's filled database the stage 5
  capture move had been refused with ``u_pipeline/_5874_/SI would hold at 3.0 ps
  against 8.0 (no hold buffer is set)`` in a trial session of this code before
  the default was set.

Stage lines
-----------

From ``eco.log`` (first pass) and ``eco_swaps.log`` (second pass):

::

    eco before: WNS -73.1 ps, TNS -17581.3 ps, hold WNS 0.0 ps
    eco setup round 6 (4 swaps): WNS -26.3 ps, TNS -2277.0 ps, hold WNS 0.0 ps
    eco skew: 11 start points of failing setup paths
    eco skew: u_hold_queue/_7998_ clocked 24.1 ps earlier at SS (12.7 at FF): removing u_hold_queue/delaybuf_7_clk, cone of 8 cells, 0 hold repairs
    eco skew: u_hold_queue/_7998_ clocked 25.1 ps earlier at SS (13.4 at FF) from net clknet_0_u_hold_queue\/pointer_clk, 0 hold repairs
    eco skew: u_hold_queue/_7999_ clocked 25.0 ps earlier at SS (13.4 at FF) from net clknet_0_u_hold_queue\/pointer_clk, 0 hold repairs
    eco skew: u_input_queue/_2222_ clocked 26.0 ps earlier at SS (13.8 at FF) from net clknet_0_u_input_queue\/pointer_clk, 0 hold repairs
    eco skew: u_input_queue/_2224_ clocked 26.1 ps earlier at SS (13.8 at FF) from net clknet_0_u_input_queue\/pointer_clk, 0 hold repairs
    eco skew: u_input_queue/_2223_ clocked 26.1 ps earlier at SS (13.8 at FF) from net clknet_0_u_input_queue\/pointer_clk, 0 hold repairs
    eco skew: u_pipeline/_5874_ clocked about 24 ps later with 1 BUFx12_ASAP7_75t_L (expected -16.0 ps), 1 hold repairs
    eco skew: 0 clock pins over 62 ps at SS moved, 0 left
    eco: 344 setup, 0 hold and 0 slew flavour swaps, setup WNS -73.1 to -26.3 ps, hold WNS 0.0 to 0.0 ps, 296 s
    eco: 2 new cells, hold buffers ahead of 1 endpoints
    eco: 5 cells moved by legalization
    eco: 15 nets routed again, 0 DRC violations, 2147 s
    (second pass) eco before: WNS -0.1 ps, TNS -0.1 ps, hold WNS 0.0 ps
    (second pass) eco: 6 setup, 0 hold and 0 slew flavour swaps, setup WNS -0.1 to 0.0 ps, hold WNS 0.0 to 0.0 ps, 128 s

The session prints hold WNS clipped at 0.

Sign-off
--------

The slice's sign-off inside ``make signoff`` (``signoff run signoff/sf_slice.toml
-j 4 --record``, beside the top's build) passed every timing item but failed the
slack check on the pending list: the row for the slice's setup miss, written
for R9, now excused nothing.

::

    FAIL  slack        72 of 73 items passed, 376 s
            fail pending/*: nothing fails under the pending row sf_slice:slack: remove the row
    SIGNOFF FAIL sf_slice (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the row removed from ``signoff/pending``, the same command, run by hand in
the main checkout on the same databases while the top was being built, ended:

::

    pass setup/func/SS 0.0055 ns (at least 0), u_tag_array/u_tag0/u_sram.g_256x128.u_macro/rd_out[67] to u_pipeline/_5874_/D
    pass hold/func/FF 0.013324 ns (at least 0), u_input_queue/_2224_/QN to u_input_queue/_2566_/SI
    pass slew/func/TT 40.448 ps (at most 60), u_pipeline/_5949_/CLK; 0 of 3722 pins over
    SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R9
     - R10
     - limit
   * - setup WNS at SS
     - -25.7 ps, 259 endpoints, TNS -2.10 ns
     - +5.5 ps (tag macro 0 into stage 5)
     - 0
   * - hold WNS at FF
     - +3.9 ps
     - +13.3 ps
     - 0
   * - clock slew at TT
     - 40.4 ps
     - 40.4 ps
     - 60 ps
   * - clock edits of the ECO
     - 2 (1 tap, 1 buffer)
     - 7 (1 delay buffer removed, 5 taps, 1 buffer), 1 hold buffer
     -
   * - placed instances
     - 32,499
     - 32,499
     -
   * - utilization (routed)
     - 52.2%
     - 52.2%
     - 52% within 2 points

Placed instances by class (``scripts/count_instances.tcl`` on ``final.odb``):
logic 18,720, flops 3,722, clock gates and ties 184, clock tree 982, hold
buffers 5,378, scan enable tree 272, other repair buffers 3,241; 32,499 in all.
The script also counts the hold buffers by the kinds of pin they serve, once
for each kind a buffer serves, so these overlap: scan inputs 4,114, data inputs
278, macro pins 2, scan enable 2, other pins 1,583.
