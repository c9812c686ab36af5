Top run T3
==========

Run T3 built the top from synthesis to GDS with the flow of commit b08c298 on
the timing views and layout of slice run R4 (make was told to take the slice's
files as they stood, with ``-o``, since the slice's earlier stages predate the
flow's change to the tied clock gates). It took 62 minutes from the floorplan
to GDS on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - cells
   * - clock tree, before repair
     - -259.0
     - -92.6
     -
   * - clock tree, after repair
     - -69.3
     - 0.0
     - 48,015, 1,553 tree buffers
   * - global route, after two repair rounds
     - -3.9
     - 0.0
     - 48,670 (6,518 um\ :sup:`2`), no overflow
   * - detailed route
     -
     -
     - 0 router violations, 22 minutes

``signoff run signoff/sf_cluster.toml -j 8 --record -D slice_build=...`` ran in
full on T3 with the slice files of R4 in 46 minutes, after the slice's own
second run on R4 had ended OPEN, and ended ``SIGNOFF OPEN sf_cluster``: 25
checks pass (DRC, LVS, routing, parasitics, IR, rtl, equiv, crossings,
constrained, sdc, exceptions, gatesim, bench, coverage and mutants among them),
and slack, clocks, electrical and levels (the slice's open items) stay open with
the figures below. An earlier full run on the same database reported FAIL only
where the pending list still held rows of run T2 that nothing failed under.

.. list-table::
   :header-rows: 1

   * - figure
     - T2
     - T3
     - limit
   * - setup WNS at SS, every mode
     - -24.3 ps
     - met
     - 0
   * - hold WNS at FF
     - -8.1 ps, 8 paths
     - -2.7 ps, 1 path (request port to update engine, a scan input)
     - 0
   * - slew
     - 4 pins, worst 477 ps
     - 3 pins, worst 451 ps (enables of the reset synchronizer's and TAP bridge's clock gates)
     - 320 ps
   * - clock slew at TT
     - 285 pins, worst 124.8 ps
     - 85 of 6,855 pins, worst 101.1 ps (update engine)
     - 60 ps
   * - static drop at the MBIST load, bump model
     - VDD 2.41%, VSS 2.64%
     - VDD 1.66%, VSS 1.75%
     - 2.0%
   * - LVS, constrained, crossings, equiv
     - fail
     - pass
     -
   * - lockup latches
     - 4 of 17 resized to DLLx2
     - 17 DLLx1
     -

The bump model: 56 bumps of 20 um on a 50 um checkerboard (VDD and VSS
alternating) centred on the die; each pad feeds every M9 strap of its net
under it, at points 1.6 um apart over the strap's overlap with the pad
(672 points for each net). The points are written by ``make bumps`` into
the top's sign-off configuration. Cell power is that of the MBIST workload at
SS, with 1.6 mW added for each macro.

The project's own checks on the final netlists of T3 and R4:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, stitched SPEF of the cluster, every driver annotated
     - setup -37.7 ps at SS in func, capture, mbist and tap; hold -11.7 ps at FF
       in every mode; shift at SS passes. Both misses are the slice's own
       (run R4); the bad input (no slice parasitics) fails as it should.
   * - floorplan targets of the top
     - channels 11.66 um, M7 mesh 33.3%, pins, layers, supplies pass; SLVT 19.9%
   * - chains, shift, four-state reset, memory BIST with faults, SLVT
     - see the runs table
