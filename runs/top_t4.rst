Top run T4
==========

Run T4 is the top of the closing ``make signoff``, built from synthesis to GDS
on the views of slice run R6 with the flow of commit b0b766c (the same stage
inputs as the later commits). It took 100 minutes from synthesis to GDS on
8 threads. The top's sign-off ran inside ``make signoff``. Flat timing and the
test checks on the final netlists ran as their own make targets beside it, and
the floorplan check and the hand-off after it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - cells
   * - clock tree, after repair
     - -93.9
     - -28.9
     - 48,946, 1,550 tree buffers
   * - global route, after two repair rounds
     - -172.6
     - 0.0
     - 50,860 (6,707 um\ :sup:`2`), no overflow
   * - detailed route
     -
     -
     - 0 DRC violations, 23 minutes
   * - ECO, extracted
     - -22.7 to -22.6
     - -3.0
     - 2 flavour swaps

Sign-off (``signoff run signoff/sf_cluster.toml -j 8 --record``, 39 minutes)
ended ``SIGNOFF OPEN sf_cluster``: 24 checks pass, and slack, clocks,
electrical, levels and goals are open.

::

    fail setup/func/SS: -0.047598 ns (at least 0), u_table/u_way3/u_vector/u_sram.g_256x64.u_macro/rd_out[51] to u_table/u_assemble/_4050_/D; 13 of 14970 endpoints miss
    fail hold/func/SS: -0.010076 ns (at least 0), scan_in[12] to u_table/u_xbar/_4928_/SI; 5 of 14961 endpoints miss
    fail slew/func/SS: 6 pins over; worst u_bist_ctrl/u_log_gate.u_icg/ENA 0.5205 ns (at most 0.32)
    fail slew/func/TT: 169.51 ps (at most 60), u_table/u_update/_13914_/CLK; 172 of 6856 pins over
    fail port_skew/func/SS/clk: 0.075593 ns (at most 0.05555), u_table/u_way0/_878_/CLK at 0.5291, mean 0.4535
    fail bench_few_patterns_window_req_per_cycle: 0.88 (at least 0.98)

.. list-table::
   :header-rows: 1

   * - figure
     - T3 (slice R4)
     - T4 (slice R6)
     - limit
   * - setup WNS at SS
     - met
     - -47.6 ps, 13 endpoints
     - 0
   * - hold WNS
     - -2.7 ps at FF
     - -10.1 ps at SS, -2.9 ps at FF
     - 0
   * - slew
     - 3 pins, worst 451 ps
     - 6 pins, worst 520.5 ps
     - 320 ps
   * - clock slew at TT
     - 85 pins, worst 101.1 ps
     - 172 pins, worst 169.5 ps
     - 60 ps
   * - outline
     - 393.55 x 335.88 um
     - 401.33 x 340.2 um (136,532 um\ :sup:`2`)
     - at most 140,000 um\ :sup:`2`
   * - placed instances
     - 48,670
     - 50,860
     -
   * - hold buffers, on scan inputs
     - 11,157, 10,224
     - 13,269, 11,473
     -
   * - flat timing
     - setup -37.7 ps, hold -11.7 ps, inside the slice
     - setup -47.6 ps, hold -3.0 ps, at the top
     - 0

Causes
------

The wire model fitted to the slice's extraction gives clock wire 51 ohm/um,
which is right for the slice's leaf-heavy clock nets but too high for the top's
long trunks on M4 and above. The top's tree stage put the registers' mean
arrival at 604 ps where T3's had 496 ps and sign-off measured 447 ps, and global
route read -172.6 ps on a scan output wire that extraction put at -22.7 ps. The
macro and slice branches were aimed at those estimated arrivals. The table
way 3 vector macro ends 121 ps after the assembly registers that its read data
reaches (518 against 397 ps), and that read path misses by 47.6 ps. The same
misaimed arrivals leave four of the table's port registers 75.6 ps from the
mean and the hold misses on a scan input port.

The clock gate enables over the slew limit (the BIST log gate and the reset
synchronizer's gate) now have a tie cell each, but those ties stand at the
die's east edge, 325 and 420 um from their gates. The flow frees a tied enable
from its tie for timing, from placement on, so the tie has no load while it is
placed and repair never sees its wire. The ties must be placed beside their
gates, or the enables left connected during placement. The clock slew at TT follows the
update engine's gated leaves, as in T3.

Next run
--------

The clock wire model needs a trunk value besides the leaf one (the slice's M4
to M6 fit gives 12 to 31 ohm/um), the table macros need an earlier offset like
the slice's tag macros (the read path is the macro's launch), and the hold
repair should see the scan input ports. Three lockup latches were swapped to
the SLVT flavour by repair after stitching, so the chain check fails on their
cell name; repair must keep their flavour. None of these was tried in this
session.

Not run or not checked
----------------------

The top floorplan was not changed in this pass: the units are still placed by
the placer alone, and the pictures and congestion map before and after a
regional placement were not made.
