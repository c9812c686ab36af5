Closing run: slice R11 and top T11 from an empty build folder
===============================================================

Runs R11 (slice) and T11 (top) are one ``make signoff`` at commit c54cad3, run
in a clean checkout whose build folder was empty, with no ``-o`` and the
default thread counts (8 for the flow and the top's sign-off, 4 for the slice's
sign-off beside the top's build)::

    make signoff HANDOFF_RUNS="sf_slice=R11 sf_cluster=T11"

Commit c54cad3 has the design, constraints and flow of aab81bc (release 1.0,
runs R10 and T10). It changes only the order of the make's last steps: the
floorplan and test checks on the final databases run beside the top's sign-off
and flat timing instead of after them.

Timeline
--------

From the make's log (``flow: ... done in`` lines) and its files' times, in UTC
on 25 December 2026:

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - longest stages (s)
   * - slice, synthesis to fill
     - 03:09:54
     - 04:54:44
     - route 3,720, global route 1,549, clock tree 789
   * - slice, ECO (both passes), final views, GDS, abstracts
     - 04:54:44
     - 05:38:52
     - ECO 2,373, second pass 165
   * - slice sign-off (4 threads), beside the top's build
     - 05:39
     - 05:55:54
     -
   * - top, synthesis to GDS
     - 05:39
     - 07:03:15
     - route 1,367, global route 1,210, ECO 1,210, clock tree 641
   * - top sign-off (8 threads), beside the floorplan and test checks
     - 07:03
     - 07:35:42
     -
   * - flat timing, hand-off
     - 07:35:42
     - 07:49:25
     -

The make ended ``signoff: every level built, signed off and checked`` (exit
status 0) after 4 hours 39 minutes 31 seconds. The floorplan and test checks
ran from 07:03 beside the top's sign-off and had ended before flat timing did.
During the slice's build and sign-off, the placement trials of X7
(``runs/top_x7_regions.rst``), the Murphi models and one local CI run shared the
machine, at most 15 threads in all; the slice's release run ran beside the top's
build and the top's beside the top's sign-off.


The same databases as R10 and T10
---------------------------------

Every stage was built again from the RTL. The slice's and the top's synthesis
netlists and placed databases are byte for byte those of R10 and T10, and the
final views compare as follows (MD5 of R10/T10's build folder against this
make's):

::

    sf_slice   synth.v, placed.odb, stitched.odb, cts.odb        same
    sf_slice   filled.odb (as DEF)                               same
    sf_slice   final.v, final.def, LEF, Liberty SS, TT, FF,
               chain description                                 same
    sf_slice   final.spef                                        same but the *DATE line
    sf_cluster synth.v, placed.odb                               same
    sf_cluster final.v, final.def, chain description             same
    sf_cluster final.spef                                        same but the *DATE line
    both       final.gds                                         same but the dates of the
                                                                 BGNLIB and BGNSTR records

The global route, route and fill databases of the slice differ as files
(their logs agree line for line but for run times); written as DEF, the
filled database is the same, so the difference lies in what the database keeps
besides the design.


So R11 and T11 are R10 and T10 rebuilt, and the figures of those records
stand; the sign-off below was run again on the rebuilt databases.

Sign-off inside the make
------------------------

``signoff run signoff/sf_slice.toml -j 4 --record`` and ``signoff run
signoff/sf_cluster.toml -j 8 --record``, the items that carry the timing, clock
and IR figures (from each run's report)::

    sf_slice
    pass slack:setup/func/SS 0.0055 ns (at least 0), u_tag_array/u_tag0/u_sram.g_256x128.u_macro/rd_out[67] to u_pipeline/_5874_/D
    pass slack:hold/func/FF 0.013324 ns (at least 0), u_input_queue/_2224_/QN to u_input_queue/_2566_/SI
    pass clocks:port_skew/func/SS/clk 0.021602 ns (at most 0.05555), u_row_merge/_7582_/CLK at 0.2764, mean 0.298; 0 of 261 port registers over
    pass clocks:slew/func/TT 40.448 ps (at most 60), u_pipeline/_5949_/CLK; 0 of 3722 pins over
    pass ir:drop/VDD 0.16651 % (at most 0.4), 1.05 mV at u_tag_array/macro_clock_pins_34778 (169.506, 1.35)
    pass mutants:all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    pass mutants:control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    sf_cluster
    pass slack:setup/func/SS 0.005792 ns (at least 0), u_table/u_way3/u_vector/u_sram.g_256x64.u_macro/rd_out[55] to u_table/u_assemble/_4050_/D
    pass slack:output_setup/func/SS 0.04226 ns (at least 0), u_slice3/scan_out[0] to scan_out[12]
    pass slack:hold/func/FF 0.003841 ns (at least 0), u_table/u_xbar/g_queue[0].u_queue/_2531_/QN to u_table/u_xbar/_4904_/SI
    pass clocks:port_skew/func/SS/clk 0.054308 ns (at most 0.05555), u_req_port/_1365_/CLK at 0.4145, mean 0.4689; 0 of 211 port registers over
    pass clocks:slew/func/TT 49.616 ps (at most 60), u_table/u_update/_13608_/CLK; 0 of 6592 pins over
    pass ir:drop/VDD 1.7749 % (at most 2), 11.2 mV at macro_clock_wire_26323 (234.144, 160.11)
    pass mutants:all 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
    pass mutants:control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    pass goals:bench_req_per_cycle 0.9913 (at least 0.98)
    pass goals:bench_few_patterns_window_req_per_cycle 0.996 (at least 0.98)
    SIGNOFF PASS sf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every item of both reports reads as in R10's and T10's reports but for the
build folder named in the items that point to their files (coverage, mutants, DRC markers). The top's
surviving mutants are again 2, 8 (all) and 98 (control).


Release bars
------------

Run by hand beside the make, on its databases, from the same checkout, three
threads each:

::

    signoff run signoff/sf_slice.toml -j 3 --release --out build/release/sf_slice      (05:39 to 06:01)
    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/sf_cluster.toml -j 3 --release --out build/release/sf_cluster  (07:04 to 08:20)
    SIGNOFF PASS sf_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Checks on the final databases
-----------------------------

From the make's log and the test record it wrote (``runs/test_final.rst``):

::

    check_floorplan: sf_slice PASS
    check_floorplan: sf_cluster PASS
    flat: PASS, every mode at SS and FF (func, shift, capture, mbist and tap; both levels' final netlists, one stitched SPEF)
    Scan shift, sf_slice             PASS 4 chains
    Scan shift, sf_cluster           PASS 16 chains
    Memory BIST, sf_cluster netlist  PASS 9 runs on the netlist, 130 faults each found in its own macro's log or missed as expected
    Memory BIST, RTL                 PASS 9 runs on the RTL, 130 faults each found in its own macro's log or missed as expected
    Four-state reset, netlists       PASS no control output unknown after reset
    Checks on their bad inputs       PASS every check failed on its bad input

The chain lengths (slice 930 to 931, top 1,339 to 1,341), the BIST run length
(36,118 cycles) and the SLVT shares (slice 23.6%, top 19.9%) in this make's log
read as in T10's.
The hand-off views went to ``build/handoff``; the integration notes in
``doc/handoff`` are this make's, naming run T11.

