Slice run R4
============

Run R4 built the slice from synthesis to GDS with the flow of commit 68b3a13 up to
detailed routing, and with that of commit 9cd039a for fill, the final views and
the timing views. It was the first run with the 51% floorplan, M5 straps every
2.7 um, a setup margin of 35 ps and a buffer at every switching port.

``signoff run signoff/sf_slice.toml -j 6 --record`` then ran in full in 13
minutes:

::

    PASS  lock, design, bench, coverage, mutants, size, equiv, rtl, structure
    PASS  crossings, placement, macros, grid, power, corners, clocks, sdc
    PASS  constrained, exceptions, gatesim, routing, drc, lvs, parasitics, ir
    OPEN  slack        setup -38.0 ps at SS, hold -11.7 ps at FF
    OPEN  electrical   96 pins over the slew limit at SS

In that run gatesim, routing, drc, lvs, parasitics and ir reported FAIL only
because their rows from run R3 still stood in the pending list with nothing
left under them. With those rows removed, a second full run on the same
database ended ``SIGNOFF OPEN sf_slice``: 25 checks pass, and slack and
electrical are open with the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
     - limit
   * - setup WNS at SS (func, capture, mbist)
     - -13.9 ps, 107 endpoints
     - -38.0 ps, 174 endpoints, TNS -1.0 ns
     - 0
   * - hold WNS at FF
     - +13.2 ps
     - -11.7 ps, 4 endpoints (pipeline to row merge)
     - 0
   * - slew at SS
     - 137 pins, worst 541 ps
     - 96 pins, worst 486 ps
     - 320 ps
   * - router and DRC markers
     - 21,370 and 18,020
     - 0 and 0
     - 0
   * - LVS, parasitics
     - 2 open tie nets
     - clean
     -
   * - static drop at the MBIST load
     - VSS 0.499%
     - within 0.4% on both rails
     - 0.4%
   * - gate-level bench
     - test=tap seed 1 and mbist_fault fail
     - every run passes
     -
   * - cells, cell area
     - 31,119, 4,225 um\ :sup:`2`
     - 32,651, 4,363 um\ :sup:`2`
     -
   * - utilization (cells, taps and macros)
     - 54.5%
     - 54.0% of 23,964 um\ :sup:`2`, just outside 52% within 2 points
     - 52% within 2
   * - outline
     - 189.22 x 125.82 um
     - 190.51 x 127.44 um (1.495:1)
     - 1.5:1
   * - SLVT share
     - 25.2%
     - 23.7%
     - 32%
   * - power of the workload
     - 27.0 mW
     - 27.1 mW
     -

Causes found:

* The flow freed the enables of the three always-on clock gates after reading
  the SDC, and the constant stayed in force, so 1,043 endpoints behind those
  gates were unclocked in every repair and in the slice's timing views. Commit
  9cd039a frees them first; run R4 had the fix only from fill on.
* The setup miss runs from the pipeline's fourth stage to its fifth, and the
  hold miss from the pipeline into the row merge; routing lost about 40 ps
  against the global-route estimate, which repair had met with a 35 ps margin.
* Most slew misses sit on one gated clock tree of the row merge, whose
  leaf buffers see 446 to 463 ps at their inputs, and on six data pins of the
  row merge behind one wide net.

Run R5 took the stitched slice of R4 through the clock tree and global routing
again with the flow of commit 9cd039a, which frees the tied clock gates before
the SDC in every stage. Its clock tree stage and the first repair round at
global routing gave the same figures as R4 to the tenth of a picosecond, and
after the second round it held 21 more cells (32,672). It was stopped in
detailed routing so that the top's sign-off could have the cores; the top of
run T3 stands on the views of R4.
