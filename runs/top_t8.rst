Top run T8
==========

Run T8 is the top of the ``make signoff`` of commit 3d93e49, built on the views
of slice run R10 in the build folder that had held T7. The slice's views
changed, so make redid the top from its floorplan (synthesis was reused). From
the floorplan to GDS it took about 100 minutes on 8 threads (tree 823 s, global
route 1,296 s, route 1,757 s, ECO reroute 1,203 s).

Changes since T7
----------------

- The ECO's clock skew step reads every start point of a failing path from
  output slack, checks a moved cone's hold in one procedure for both
  directions, and adds BUFx2 RVT hold buffers where a move needs them
  (``runs/slice_r10.rst``).
- A clock pin whose slew at SS is over 62 ps joins a nearer buffer of its own
  gate's tree, where its cone takes the change in arrival. The bound at SS is
  the TT limit of 60 ps scaled by the ratio that T7's pin showed (68.2 ps at SS
  against 61.2 at TT), with about 4 ps to spare.
- Port repeaters are spaced along the L-shaped path from the driver to the port
  that runs the shorter length over macros, instead of on the straight line.

Stage lines
-----------

::

    placed: 34765 standard cells (5176 um2), 6734 taps, 12 macros, utilization 81.3%, SLVT 23.5%, 174 s
    cts: 47717 standard cells (6442 um2), 1550 tree buffers, 823 s
    global route final repair_design: WNS -79.5 ps, TNS -222.6 ps, hold WNS 0.0 ps
    route: 0 DRC violations, 1757 s
    eco before: WNS -9.4 ps, TNS -9.4 ps, hold WNS -1.7 ps
    eco skew: u_table/u_update/_13285_ clocked 37.6 ps earlier at SS (19.3 at FF) from net clknet_0_u_table\/u_update\/flag_gclk, 0 hold repairs
    eco skew: u_table/u_update/_13284_ clocked 37.7 ps earlier at SS (19.4 at FF) from net clknet_0_u_table\/u_update\/flag_gclk, 0 hold repairs
    eco skew: u_table/u_update/_13286_ clocked 37.4 ps earlier at SS (19.2 at FF) from net clknet_0_u_table\/u_update\/flag_gclk, 0 hold repairs
    eco skew: u_table/u_update/_13688_ clock slew 67.0 ps at SS: joins net clknet_1_0_0_u_table\/u_update\/g_payload\[3\].u_payload_gate.gclk, 22.9 um away (33.5 before), 60.1 ps earlier, 1 hold repairs
    eco: 9 setup, 3 hold and 26 slew flavour swaps, setup WNS -9.4 to -3.9 ps, hold WNS -1.7 to 0.0 ps, 377 s
    eco: scan_out[12] 256.7 um from its driver, 2 repeaters along the path horizontal first, 0.0 um over macros
    eco: 40 new cells, hold buffers ahead of 2 endpoints
    eco: 68 cells moved by legalization
    eco: 127 nets routed again, 0 DRC violations, 1203 s
    (second pass) eco: 5 setup, 0 hold and 3 slew flavour swaps, setup WNS 0.0 to 0.0 ps, hold WNS 0.0 to 0.0 ps, 240 s

The session prints WNS clipped at 0 once it is met; the step works to the ECO's
setup target of 5 ps. After the swaps (-3.9 ps) the skew step read three start
points of failing paths, and moved the three flag registers, whose paths end at
their gate's enable.

Sign-off
--------

The top's sign-off inside ``make signoff`` (``signoff run signoff/sf_cluster.toml
-j 8 --record``) passed every timing item but failed the slack check on the
pending list, whose row for T7's output setup miss now excused nothing:

::

    FAIL  slack        105 of 106 items passed, 413 s
            fail pending/*: nothing fails under the pending row sf_cluster:slack: remove the row
    PASS  clocks       40 of 40 items passed, 685 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL sf_cluster (not signed off): 27 passed; failed: slack; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

With the row removed, the same command at ``-j 4``, run by hand in the main
checkout on the same databases, ended:

::

    pass setup/func/SS 0.007795 ns (at least 0), u_table/u_update/_13321_/QN to u_table/u_update/u_flag_gate.u_icg/ENA
    pass output_setup/func/SS 0.002872 ns (at least 0), u_slice3/scan_out[0] to scan_out[12]
    pass hold/func/FF 0.002404 ns (at least 0), scan_in[12] to u_table/u_xbar/g_queue[2].u_queue/_2516_/SI
    pass slew/func/TT 50.253 ps (at most 60), u_table/u_update/_13361_/CLK; 0 of 6856 pins over
    pass port_skew/func/SS/clk 0.048386 ns (at most 0.05555), u_table/u_way0/_886_/CLK at 0.4932, mean 0.4449; 0 of 212 port registers over
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_few_patterns_window_req_per_cycle: 0.88 (at least 0.98) [open: ...]
    SIGNOFF OPEN sf_cluster (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The release run (``signoff run signoff/sf_cluster.toml -j 4 --release --out
build/release/sf_cluster``, on the same databases) ended:

::

    SIGNOFF FAIL sf_cluster (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - T7
     - T8
     - limit
   * - internal setup WNS at SS
     - +6.4 ps, flag gate enable
     - +7.8 ps, flag gate enable
     - 0
   * - output setup at SS
     - -15.6 ps at ``scan_out[12]``, 2 of 149
     - +2.9 ps at ``scan_out[12]``
     - 0
   * - hold WNS at FF
     - +1.1 ps
     - +2.4 ps
     - 0
   * - clock slew at TT
     - 61.2 ps at ``u_table/u_update/_13688_/CLK``
     - 50.3 ps
     - 60 ps
   * - port skew at SS
     - 50.5 ps
     - 48.4 ps
     - 55.6 ps
   * - IR drop
     - 1.61%
     - 1.61%
     - 2.0%
   * - placed instances
     - 49,250
     - 49,296
     -

The path to ``scan_out[12]`` at SS now runs through two repeaters in the
spine and the channel (0.0585 and 0.0530 ns a stage, against 0.0316 and
0.1321 ns in T7) and arrives at 0.9969 ns against 1.0150 ns.

Placed instances by class (``scripts/count_instances.tcl`` on ``final.odb``):
logic 24,306, flops 6,856, clock gates and ties 414, clock tree 2,024, hold
buffers 11,806, scan enable tree 562, other repair buffers 3,328; 49,296 in
all. The cluster holds 4 x 32,499 + 49,296 = 179,292 placed instances.

Flat timing (``make flat-timing`` inside ``make signoff``, stitched SPEF of
both levels):

::

    flat: func at SS, setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps, TNS 0.0 ps, 0 unannotated and 0 partly annotated drivers
    flat: PASS func at SS

and the same for func at FF and for shift, capture and mbist at SS and FF. The
floorplan checks, the test checks on the final netlists (``runs/test_final.rst``)
and the hand-off ran in the same make and passed.
