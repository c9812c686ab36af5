Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack is
at SS in the func mode. Before the clock tree, clocks are ideal. Figures that
rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells (area um2)
     - record
   * - P1
     - fdf9bca
     - sf_slice
     - detailed placement
     - -47.6
     - -6.3
     - -7.8
     - not routed
     - not run
     - 23,390 (3,464)
     - placement_first
   * - P1
     - fdf9bca
     - sf_cluster
     - detailed placement
     - -611.4
     - -217.2
     - -1.2
     - not routed
     - not run
     - 34,514 (4,930)
     - placement_first
   * - D17
     - fdf9bca, depth 17
     - sf_slice
     - detailed placement
     - -93.2
     - -33.3
     - -7.8
     - not routed
     - not run
     - 24,052 (3,578)
     - tracker_depth
   * - D18
     - fdf9bca, depth 18
     - sf_slice
     - detailed placement
     - -110.9
     - -42.3
     - -7.8
     - not routed
     - not run
     - 24,652 (3,691)
     - tracker_depth
   * - P3
     - 9f92d85
     - sf_slice
     - detailed placement
     - -120.7
     - -45.5
     - -7.8
     - not routed
     - not run
     - 23,862 (3,542)
     - placement_third
   * - P3
     - 9f92d85
     - sf_cluster
     - detailed placement
     - -79.9 (-205.7 with scan_en free)
     - -16.7
     - 0.0
     - not routed
     - not run
     - 34,725 (5,171)
     - placement_third
   * - P4
     - 91cc217
     - sf_slice
     - placement with timing repair
     - 0.0
     - 0.0
     - -7.7
     - not routed
     - not run
     - 24,868 (3,650)
     - placement_fourth
   * - P4
     - 91cc217
     - sf_cluster
     - placement with timing repair
     - -105.8 (-171.0 with scan_en free)
     - -169.1
     - 0.0
     - not routed
     - not run
     - 35,804 (5,273)
     - placement_fourth
   * - R1
     - 72c4d7f
     - sf_slice
     - GDS (final, extracted)
     - -126.0
     - -65.7
     - -8.5 (FF)
     - 0
     - 0 (router), 0 antenna
     - 27,582
     - slice_routed
   * - P5
     - 72c4d7f
     - sf_cluster
     - placement with timing repair
     - 0.0 (func and mbist)
     - 0.0
     - 0.0
     - not routed
     - not run
     - 34,880
     - slice_routed
   * - R2
     - dd16393
     - sf_slice
     - global route (detailed route stopped)
     - -68.4
     - -35.0
     - 0.0
     - 0
     - not run
     - 31,808 (4,278)
     - slice_clock_branches
   * - R3
     - d379149 (final stage of 46c9e4d)
     - sf_slice
     - GDS
     - 0.0 at global route; sign-off -13.9 (SS)
     - -0.45 (sign-off)
     - +13.2 (FF, sign-off)
     - 0
     - 0 (router); 21,370 sign-off markers, 18,020 DRC (dropped patches)
     - 31,119 (4,225)
     - slice_clock_branches, slice_signoff
   * - T1
     - dd16393 to d379149
     - sf_cluster on R1 views
     - global route (stopped with overflow)
     - -76.9 at the tree stage
     - -0.48
     - 0.0
     - 6,890 after one round
     - not run
     - 42,743 (6,107)
     - top_congestion
   * - T2
     - 42e47f6 to 67b54ca
     - sf_cluster on R3 views
     - GDS
     - -30.3 at global route; sign-off -24.3 (SS)
     - -0.03 (sign-off)
     - -8.1 (FF, sign-off)
     - 0 after the first route
     - 0 (router)
     - 43,886 (6,206)
     - top_routed, top_signoff
   * - R4
     - 68b3a13 to routing, 9cd039a from fill
     - sf_slice
     - GDS
     - 0.0 at global route (35 ps margin); sign-off -38.0 (SS)
     - -1.0 (sign-off)
     - -11.7 (FF, sign-off)
     - 0 after the first route
     - 0 (router), 0 DRC
     - 32,651 (4,363)
     - slice_r4
   * - R5
     - 9cd039a to b08c298
     - sf_slice from the scan stitch of R4
     - detailed route (stopped)
     - 0.0 at global route, the same as R4
     - 0.0 (global route)
     - -28.2 (global route, flow view)
     - 0 after the first route
     - not reached
     - 32,672 (4,367)
     - slice_r4
   * - T3
     - b08c298, on the views of R4
     - sf_cluster
     - GDS
     - -3.9 at global route; sign-off met (SS)
     - 0 (sign-off)
     - -2.7 (FF, sign-off)
     - 0 after the first route
     - 0 (router)
     - 48,670 (6,518)
     - top_t3
   * - M1
     - 0ef1b0c
     - sf_cluster
     - sign-off bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - mutant_netlist
   * - P2
     - 4f5a2e4
     - sf_slice
     - detailed placement
     - -120.7
     - -45.5
     - -7.8
     - not routed
     - not run
     - 23,862 (3,542)
     - placement_second
   * - P2
     - 4f5a2e4
     - sf_cluster
     - detailed placement
     - -217.1
     - -87.2
     - -0.6
     - not routed
     - not run
     - 33,569 (4,989)
     - placement_second
   * - R6
     - dbf2b66, b0b766c from the ECO
     - sf_slice
     - GDS, ECO and sign-off
     - +13.3 (sign-off)
     - 0 (sign-off)
     - +12.3 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 32,382 (4,377)
     - slice_r6
   * - X1
     - dbf2b66 with the HB cells freed for hold repair
     - sf_slice
     - global route
     - -43.9 at global route
     - -1.9
     - 0.0
     - 0 after the first route
     - not routed
     - 30,493 (4,343)
     - slice_r6
   * - T4
     - b0b766c
     - sf_cluster
     - GDS, ECO and sign-off on the slice of R6
     - -47.6 (sign-off)
     - -0.26 (sign-off)
     - -10.1 (SS, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 50,860 (6,707)
     - top_t4
   * - R7
     - e4b6cc3 (the same slice stage inputs as 7cb27c9)
     - sf_slice
     - GDS, ECO and sign-off
     - -30.4 (sign-off)
     - -2.31 (sign-off)
     - +14.3 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 32,498 (4,394)
     - slice_r7
   * - T5
     - 05171f8 (the same stage inputs as 7cb27c9)
     - sf_cluster
     - GDS, ECO and sign-off on the slice of R7
     - -10.7 (sign-off)
     - -0.013 (sign-off)
     - -5.1 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 49,438 (6,592)
     - top_t5
   * - X2
     - 9a03220, from T5's tree database
     - sf_cluster
     - ECO, not signed off
     - 0.0 (ECO extraction)
     - 0 (ECO extraction)
     - -23.6 (ECO session, both corners loaded)
     - 0 after the first route
     - 0 (router)
     - 49,438 at global route
     - top_t5
   * - R8
     - 1f6463a (R7's stages to fill)
     - sf_slice
     - GDS, ECO and sign-off
     - -26.3 (sign-off)
     - -2.28 (sign-off)
     - +14.3 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 32,498 (4,394)
     - slice_r8
   * - T6
     - 1f6463a
     - sf_cluster
     - GDS, ECO and sign-off on the slice of R8
     - -14.2 (sign-off)
     - -0.018 (sign-off)
     - met (sign-off, every corner)
     - 0 after the first route
     - 0 (router and sign-off)
     - 49,356 (6,581)
     - top_t6
   * - X3
     - R8 without the pointer branch's two delay buffers (``runs/trials``)
     - sf_slice
     - ECO, GDS and sign-off in a trial folder
     - -16.0 (sign-off, 1 endpoint)
     - -0.016 (sign-off)
     - +7.3 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 32,496
     - slice_r8
   * - X4
     - T6 with repeaters on long port wires (``runs/trials``)
     - sf_cluster
     - ECO, not signed off
     - -14.8 (extracted, both corners in one session)
     - -0.020
     - met (same session)
     - 0 (the changed nets only)
     - 0 (router)
     - 49,394
     - top_t6
   * - X5
     - X3 with one clock buffer ahead of u_pipeline/_5874_ (``runs/trials``)
     - sf_slice
     - ECO, GDS and sign-off in a trial folder
     - +4.7 (sign-off)
     - 0 (sign-off)
     - +3.9 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 32,497
     - slice_r8
   * - R9
     - 1ba067e (R7's stages to fill)
     - sf_slice
     - GDS, ECO with the clock skew step, sign-off
     - -25.7 (sign-off)
     - -2.10 (sign-off)
     - +3.9 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 32,499 (4,394)
     - slice_r9
   * - T7
     - 1ba067e
     - sf_cluster
     - GDS, ECO and sign-off on the slice of R9
     - +6.4 internal, -15.6 at scan_out[12] (sign-off)
     - -0.019 (sign-off)
     - +1.1 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 49,250 (6,591)
     - top_t7
   * - X6
     - 1ba067e with ``runs/trials/x6_eco_skew.patch``, on R8's filled database
     - sf_slice
     - ECO, not signed off
     - -15.9 (ECO's second pass, 1 endpoint)
     - 
     - 0.0 (ECO session)
     - 0 after the first route
     - 0 (router)
     - 
     - slice_r9
   * - R10
     - 3d93e49 (R7's stages to fill)
     - sf_slice
     - GDS, ECO and sign-off (SIGNOFF PASS, release bars pass)
     - +5.5 (sign-off)
     - 0 (sign-off)
     - +13.3 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 32,499 (4,394)
     - slice_r10
   * - T8
     - 3d93e49
     - sf_cluster
     - GDS, ECO and sign-off on the slice of R10 (SIGNOFF OPEN, goals)
     - +7.8 internal, +2.9 at scan_out[12] (sign-off)
     - 0 (sign-off)
     - +2.4 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 49,296 (6,589)
     - top_t8
   * - T9
     - 3093ea8
     - sf_cluster
     - GDS, ECO and sign-off on the slice of R10, first with the RTL change of 3093ea8 (SIGNOFF FAIL, port skew)
     - +5.3 internal, +42.3 at scan_out[12] (sign-off)
     - 0 (sign-off)
     - +3.9 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 48,443 (6,444)
     - top_t9
   * - T10
     - aab81bc
     - sf_cluster
     - ECO with port-skew moves, GDS and sign-off on the slice of R10 (SIGNOFF PASS, release bars pass)
     - +5.8 internal, +42.3 at scan_out[12] (sign-off)
     - 0 (sign-off)
     - +3.8 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 48,443 (6,444)
     - top_t10
   * - R11
     - c54cad3, empty build folder
     - sf_slice
     - every stage from the RTL, GDS and sign-off (SIGNOFF PASS, release bars pass); R10's databases again
     - +5.5 (sign-off)
     - 0 (sign-off)
     - +13.3 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 32,499 (4,394)
     - closing_t11
   * - T11
     - c54cad3, empty build folder
     - sf_cluster
     - every stage from the RTL, GDS and sign-off on the slice of R11 (SIGNOFF PASS, release bars pass); T10's databases again
     - +5.8 internal, +42.3 at scan_out[12] (sign-off)
     - 0 (sign-off)
     - +3.8 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 48,443 (6,444)
     - closing_t11
   * - X7
     - c54cad3 with ``runs/trials/x7_place.patch`` and ``x7_place_regions.tcl``, on T9's scan database
     - sf_cluster
     - global placement with unit regions (three attempts), not adopted
     - -85.2 (global placement, attempt 3; the flow's -26.1)
     - -25.7 (global placement)
     - 
     - not routed
     - not run
     - 
     - top_x7_regions
   * - R12
     - bc5d581, empty build folder
     - sf_slice
     - every stage from the RTL with the reworked ECO code, GDS and sign-off (SIGNOFF PASS, release bars pass); R11's edits and databases again
     - +5.5 (sign-off)
     - 0 (sign-off)
     - +13.3 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 32,499 (4,394)
     - closing_t12
   * - T12
     - bc5d581, empty build folder; release bars at 6ed0139
     - sf_cluster
     - every stage from the RTL with the reworked ECO code, GDS and sign-off on the slice of R12 (SIGNOFF PASS, release bars pass with the new bench part); T11's edits and databases again
     - +5.8 internal, +42.3 at scan_out[12] (sign-off)
     - 0 (sign-off)
     - +3.8 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 48,443 (6,444)
     - closing_t12
   * - T13
     - 85912f4 and the ECO fixes of 2e656d7 and 268b454, from T12's stitched database, on R12's slice views (trial)
     - sf_cluster
     - chains ordered by clock leaf, 5 ps hold margin; tree to GDS and sign-off (the first ECO's sign-off failed hold at 5 macro pins in mbist and tap at FF; with hold read with the test controls free, slack passes, levels and record fail by the trial's set-up)
     - +7.3 (sign-off)
     - 0 (sign-off)
     - +0.6 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 38,594 (5,736)
     - hold_recovery
   * - R13
     - 85912f4 and the ECO fixes of 2e656d7 and 268b454, empty build folder (trial, 4 threads to routing)
     - sf_slice
     - chains ordered by clock leaf, 5 ps hold margin; synthesis to final views and GDS; the ECO route stopped with DRT-1231 and its retry left 168 spacing violations; no sign-off
     - 0.0 (ECO, extracted)
     - 0 (ECO, extracted)
     - 0.0 (ECO, extracted)
     - 0 after the first route
     - 0 (router); 168 after the ECO's retry
     - 28,092 (4,074)
     - hold_recovery
   * - R13, ECO again
     - 5287b7e, on R13's filled database (trial, 7 threads)
     - sf_slice
     - the ECO stage's full route after its incremental route stopped with DRT-1231; no sign-off
     - not read
     - not read
     - not read
     - 0 after the first route
     - 0 (router)
     - 28,092
     - hold_recovery
   * - R14
     - 6ee4b4a to 94289b2, empty build folder (release make, 8 threads)
     - sf_slice
     - every stage from the RTL: ECO round 1 routed every net again after DRT-1231, round 2 (clock nets on the default rule) added 4 hold buffers; GDS and sign-off (SIGNOFF PASS, release bars pass)
     - +9.4 (sign-off)
     - 0 (sign-off)
     - +4.2 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 28,096 (4,074)
     - hold_recovery
   * - T14
     - 6ee4b4a to 94289b2, empty build folder (release make, 8 threads)
     - sf_cluster
     - every stage on R14's views: two ECO rounds, both routed incrementally; GDS and sign-off (SIGNOFF FAIL: hold at one crossbar scan hop that the ECO could not look up, -7.8 ps at FF; port skew 55.65 against 55.55 ps)
     - +5.9 (sign-off)
     - 0 (sign-off)
     - -7.8 (FF, sign-off)
     - 0 after the first route
     - 0 (router)
     - 38,806 (5,727)
     - hold_recovery
   * - R15
     - ace1c20 to bcdbe2f, empty build folder (make signoff, 8 threads)
     - sf_slice
     - the repairs' RTL to GDS: ECO round 1 hit DRT-1231 after 2,006 s and routed every net again (4,263 s, setup -49.6 ps after it), round 2 routed incrementally; sign-off (SIGNOFF FAIL: setup at one endpoint, port skew 61.8 ps, slew on 36 pins)
     - -17.4 (sign-off)
     - -0.017 (sign-off)
     - +2.2 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 29,827 (4,311)
     - defect_repairs
   * - R15a
     - df044a7 (trial, outside the make, 6 and 14 threads)
     - sf_slice
     - R15's filled database with the clock nets on the default rule, ECO round 1 routed incrementally (14 nets, 0 DRC, 1,145 s), its swaps, final views, GDS and sign-off (every design check passes; record differs from release 1.0's figures)
     - +5.5 (sign-off)
     - 0 (sign-off)
     - +3.5 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 28,637 (4,117)
     - defect_repairs
   * - R16
     - f801122, R15's build folder (make signoff, 8 threads)
     - sf_slice
     - R15's stages up to fill kept by their content hashes (scan and stitch ran again and wrote the same databases); ECO round 1 with the clock nets on the default rule routed 14 nets incrementally (0 DRC, 886 s), round 2 found nothing to do; GDS, views and sign-off (SIGNOFF PASS, twice: at f801122 and at 5a018c2)
     - +5.5 (sign-off)
     - 0 (sign-off)
     - +3.5 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 28,637 (4,117)
     - defect_repairs
   * - T16
     - 5a018c2, in R16's make (8 threads)
     - sf_cluster
     - synthesis to ECO round 1 on R16's views: the incremental route stopped with DRT-1231 and every net was routed again (0 DRC); the machine was shut down in ECO round 2, so no final database and no sign-off
     - -101.8 (ECO round 1, swaps pass)
     - not read
     - -35.5 (ECO round 1, swaps pass)
     - 0 at global route
     - 0 (router)
     - 39,190 at global route
     - defect_repairs
   * - R17
     - ee59a6d to e8c427c, empty build folder (make signoff; 8 threads up to ECO round 1, 10 from round 2 on)
     - sf_slice
     - every stage from the RTL, with the same cell counts and slack as R15 at each stage up to the route and as R16 from the ECO stage on (ECO round 1 routed 14 nets incrementally, 0 DRC, 923 s); GDS, views and sign-off (SIGNOFF PASS)
     - +5.5 (sign-off)
     - 0 (sign-off)
     - +3.5 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 28,637 (4,117)
     - defect_repairs
   * - T17
     - e8c427c, in R17's make (10 threads)
     - sf_cluster
     - synthesis to ECO round 1 on R17's views, with T16's figures up to the ECO's edits; the incremental route stopped with DRT-1231 at T16's pin, the second incremental route (without that cell's wires) at another SE pin, and the full route was running when the make was stopped; no sign-off
     - -57.9 (ECO round 1, swaps before its route)
     - -0.92 (ECO round 1, before)
     - -12.4 (ECO round 1, swaps before its route)
     - 0 at global route
     - 0 (router)
     - 39,190 at global route; 3,873 added by ECO round 1
     - defect_repairs
   * - R18
     - 676bff4, R17's build folder (make signoff, 8 threads)
     - sf_slice
     - R17's stages up to fill kept by their hashes; both ECO rounds ran again with the ECO stage's new move bound and made R17's edits (14 nets routed incrementally, 0 DRC, 850 s), so every database and view is byte for byte R17's; GDS, views and sign-off (SIGNOFF PASS)
     - +5.5 (sign-off)
     - 0 (sign-off)
     - +3.5 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 28,637 (4,117)
     - defect_repairs
   * - T18
     - 676bff4, in R18's make (8 threads)
     - sf_cluster
     - T17's stages up to fill kept by their hashes on R18's views (R17's); two ECO rounds with the move bound, both routed incrementally (516 and 32 nets, 0 DRC); GDS, sign-off (SIGNOFF FAIL: setup -107.4 ps at the update engine's read-gate enable, clock slew and port skew, the at-speed scan_out budget), flat timing (fails setup and, at FF, port hold by 4.5 ps), tests on the final netlists (pass), hand-off
     - -107.4 (sign-off)
     - -0.47 (sign-off, 19 endpoints)
     - +5.0 (FF, sign-off)
     - 0 at global route
     - 0 (router and sign-off)
     - 39,410 (5,810)
     - defect_repairs
   * - T19
     - 48d8677, a copy of R18's build folder (make cluster-gds, 7 threads)
     - sf_cluster
     - placement to ECO round 1 on R18's views, with the slices' clock branches moved ahead of their balance point by the tree's hook; the ECO's clock moves stopped with STA-2200 at an output port (mended by d82d50c); no final database
     - -70.7 (ECO round 1, before)
     - -0.34 (ECO round 1, before)
     - -22.1 (ECO round 1, before)
     - 0 at global route
     - 0 (router)
     - 39,457 at global route
     - defect_repairs
   * - T19a
     - d82d50c (trial, outside the make, 8 threads)
     - sf_cluster
     - T19's filled database through ECO round 1 and its swaps: 17 clock moves, 118 new cells, 266 nets routed incrementally (0 DRC, 1,759 s); not carried further
     - -102.2 (ECO round 1, swaps pass)
     - -0.36 (ECO round 1, swaps pass)
     - -34.1 (ECO round 1, swaps pass)
     - 0 at global route
     - 0 (router)
     - 39,457 at global route; 118 added by ECO round 1
     - defect_repairs
   * - R20
     - 350cb5f (ECO stages) and 46db0b4 (sign-off), a copy of R18's build folder (8 threads)
     - sf_slice
     - R18's stages up to fill kept by their hashes; both ECO rounds ran again (d82d50c changed the clock moves) and wrote R18's databases byte for byte; views kept; sign-off in the make (SIGNOFF PASS)
     - +5.5 (sign-off)
     - 0 (sign-off)
     - +3.5 (FF, sign-off)
     - 0 after the first route
     - 0 (router and sign-off)
     - 28,637 (4,117)
     - defect_repairs
   * - T20
     - 350cb5f (synthesis) and 46db0b4, in R20's make (make signoff, 10 threads)
     - sf_cluster
     - every stage from synthesis with the cheaper update-engine gate enables and the tree stage's port-skew step; two ECO rounds routed incrementally (167 and 12 nets, 0 DRC); GDS and sign-off (SIGNOFF FAIL: slew 343.7 ps at one pin against 320; the pending rows of slack and clocks, under which nothing failed); flat timing -2.2 ps at SS (a lockup latch into slice 3's scan input); the make was stopped in flat timing
     - +9.5 (sign-off)
     - 0 (sign-off)
     - +5.0 (FF, sign-off)
     - 0 at global route
     - 0 (router and sign-off)
     - 38,888 (5,724)
     - defect_repairs
   * - T21
     - 98cf29f (slew repair stage, sign-off and checks), a copy of T20's build folder (12 threads; sign-off 10)
     - sf_cluster
     - T20's stages up to the ECO rounds kept by their hashes; the slew repair stage (two nets buffered, 8 nets routed incrementally, 0 DRC; 12 lockup latches into slice scan inputs swapped to SLVT), final, GDS; sign-off (SIGNOFF PASS, 29 passed), flat timing (met in every mode at SS and FF), tests on the final netlists (pass), hand-off
     - +9.5 (sign-off)
     - 0 (sign-off)
     - +5.1 (FF, sign-off)
     - 0 at global route
     - 0 (router and sign-off)
     - 38,890 (5,724)
     - defect_repairs
