Top run T9
==========

Run T9 is the top of the ``make signoff`` of commit 3093ea8, the first with
the RTL change of that commit (the table-way rotation from every folded hash
bit, and the output queues reduced to their pin registers). The slice's RTL did
not change, so make kept slice run R10 and redid the top from synthesis in a
copy of T8's build folder. Synthesis to GDS took 98 minutes on 8 threads (tree
632 s, global route 1,340 s, route 1,708 s, ECO 1,571 s with its reroute).

Changes since T8
----------------

- RTL: the rotation that picks a new pattern's first table way reads every
  bit of the folded hash word, so the few-patterns bench run's patterns start
  at three different ways. The output queues' storage and credit logic, which
  were proven never to be written, are gone.
- Bench: set_conflict holds a request to a line behind one to another line in
  every hold-queue slot (design review V12).
- Flow: none.

Stage lines
-----------

::

    placed: 33462 standard cells (4991 um2), 6734 taps, 12 macros, utilization 81.1%, SLVT 22.9%, 206 s
    cts: 46895 standard cells (6287 um2), 1543 tree buffers, 619 s
    global route final repair_design: WNS -125.1 ps, TNS -593.9 ps, hold WNS 0.0 ps
    global route: 48403 standard cells (6433 um2), no overflow after the first route, 1316 s
    route: 0 DRC violations, 1698 s
    eco before: WNS 0.0 ps, TNS 0.0 ps, hold WNS -9.1 ps
    eco: 1 setup, 3 hold and 26 slew flavour swaps, setup WNS 0.0 to 0.0 ps, hold WNS -9.1 to -4.3 ps, 307 s
    eco: 40 new cells, hold buffers ahead of 4 endpoints
    eco: 125 nets routed again, 0 DRC violations, 1192 s
    (second pass) eco: 0 setup, 0 hold and 0 slew flavour swaps, setup WNS 0.0 to 0.0 ps, hold WNS 0.0 to 0.0 ps, 152 s
    final: 48443 standard cells (6444 um2), 125201 filler and tap cells, 12 macros

The worst path at global route was the output ``scan_out[0]`` (-123.6 ps), a
wire from a slice's scan output across the spine that the placer's repair
cannot buffer. The ECO's port repeaters, spaced along the path as in T8, served
all 16 scan outputs, and the routed top met setup before the ECO's swaps.

Sign-off
--------

The top's sign-off inside ``make signoff`` (``signoff run
signoff/sf_cluster.toml -j 8 --record``) passed every check but one item of
the clock check:

::

    pass setup/func/SS 0.005341 ns (at least 0), u_table/u_way3/u_vector/u_sram.g_256x64.u_macro/rd_out[55] to u_table/u_assemble/_4050_/D
    pass output_setup/func/SS 0.042263 ns (at least 0), u_slice3/scan_out[0] to scan_out[12]
    pass hold/func/FF 0.003947 ns (at least 0), u_table/u_update/_13118_/QN to u_table/u_update/_14629_/D
    pass slew/func/TT 49.616 ps (at most 60), u_table/u_update/_13608_/CLK; 0 of 6592 pins over
    FAIL  clocks       36 of 40 items passed, 669 s
            fail port_skew/func/SS/clk: 0.055584 ns (at most 0.05555), u_table/u_xbar/_4873_/CLK at 0.5244, mean 0.4688; 1 of 211 port registers over
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL sf_cluster (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The few-patterns goal passes (0.996 requests a cycle in the worst window), and
the mutant check catches 28 of 30 and 19 of 20 in control logic (survivors 2
and 8, and 98 in control). The same item failed in the capture, mbist and tap
modes. The make was stopped after this sign-off, so flat timing, the test
checks and the hand-off did not run on T9.

Cause
-----

``u_table/u_xbar/_4873_`` is the head of scan chain 12, so it counts as a port
register through ``scan_in[12]``. It is one of 13 loads of the third level of
the crossbar's ``last_gclk`` tree, and with that gate's branch it is clocked
55.6 ps after the mean of the 211 port registers, 0.03 ps over the bound of 5%
of the period. In T8 the head of that chain was another register and the port
registers sat within 48.4 ps. No step of the flow held port registers to their
mean after the clock tree.

Fix
---

The ECO's clock skew step gains a port-skew move (``runs/top_t10.rst``): a
port register more than 45 ps from the mean at SS joins a net higher up its own
gate's tree, where its cone keeps setup and hold.

.. list-table::
   :header-rows: 1

   * - figure
     - T8
     - T9
     - limit
   * - internal setup WNS at SS
     - +7.8 ps
     - +5.3 ps (table way 3's vector macro to the assembly register)
     - 0
   * - output setup at SS
     - +2.9 ps at ``scan_out[12]``
     - +42.3 ps at ``scan_out[12]``
     - 0
   * - hold WNS at FF
     - +2.4 ps
     - +3.9 ps
     - 0
   * - clock slew at TT
     - 50.3 ps
     - 49.6 ps
     - 60 ps
   * - port skew at SS
     - 48.4 ps
     - 55.6 ps at ``u_table/u_xbar/_4873_``
     - 55.55 ps
   * - IR drop
     - 1.61%
     - 1.77%
     - 2.0%
   * - few-patterns window
     - 0.880
     - 0.996
     - 0.98
   * - placed instances
     - 49,296
     - 48,443
     -

Placed instances by class (``scripts/count_instances.tcl`` on ``final.odb``):
logic 23,229, flops 6,592, clock gates and ties 410, clock tree 2,023, hold
buffers 12,173, scan enable tree 562, other repair buffers 3,454; 48,443 in
all. The 264 flops fewer than T8 are the output queues' storage and pointers.
