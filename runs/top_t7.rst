Top run T7
==========

Run T7 is the top of the ``make signoff`` of commit 1ba067e, built on the views
of slice run R9 in the build folder that had held T6. ``flow/sf_cluster/config.mk``
had changed (``ECO_REPEATER_SPAN``), so make redid the top from synthesis. From
the tree stage to GDS it took about 80 minutes on 8 threads (tree 833 s, route
1,496 s, ECO reroute 1,038 s).

Changes since T6
----------------

- The ECO stage's clock skew step and second pass (``runs/slice_r9.rst``).
- Repeaters on output port wires longer than 100 um (``ECO_REPEATER_SPAN``,
  ``flow/common/eco_apply.tcl``), trial X4 of ``runs/top_t6.rst`` in the flow.

Stage lines
-----------

::

    placed: 34765 standard cells (5176 um2), 6734 taps, 12 macros, utilization 81.3%, SLVT 23.5%, 187 s
    cts: 47717 standard cells (6442 um2), 1550 tree buffers, 833 s
    route: 0 DRC violations, 1496 s
    eco before: WNS 0.0 ps, TNS 0.0 ps, hold WNS -3.5 ps
    eco skew: u_table/u_update/_13285_ clocked 37.2 ps earlier at SS (19.0 at FF) from net clknet_0_u_table\/u_update\/flag_gclk, 0 hold repairs
    eco hold: 1 endpoints get 1 buffers, 0 kept for their setup slack
    eco: 0 setup, 2 hold and 28 slew flavour swaps, setup WNS 0.0 to 0.0 ps, hold WNS -3.5 to -1.2 ps, 216 s
    eco: scan_out[12] 256.7 um from its driver, 2 repeaters
    eco: 39 new cells, hold buffers ahead of 1 endpoints
    eco: 53 cells moved by legalization
    eco: 98 nets routed again, 0 DRC violations, 1038 s

The session prints setup WNS clipped at 0; the skew step works to the ECO's
setup target of 5 ps, so it moved the flag register, whose path had less.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/sf_cluster.toml -j 8 --record`` in
the main checkout:

::

    pass setup/func/SS 0.006388 ns (at least 0), u_table/u_update/_13284_/QN to u_table/u_update/u_flag_gate.u_icg/ENA
    fail output_setup/func/SS -0.015593 ns (at least 0), u_slice3/scan_out[0] to scan_out[12]; 2 of 149 endpoints miss, by 0.01947 ns in all
    fail slew/func/TT 61.169 ps (at most 60), u_table/u_update/_13688_/CLK; 1 of 6856 pins over
    pass hold/func/FF 0.001122 ns (at least 0), scan_in[12] to u_table/u_xbar/g_queue[2].u_queue/_2516_/SI
    SIGNOFF FAIL sf_cluster (not signed off): 25 passed; failed: clocks; open: slack, levels, goals

.. list-table::
   :header-rows: 1

   * - figure
     - T6
     - T7
     - limit
   * - internal setup WNS at SS
     - -14.2 ps, flag gate enable
     - +6.4 ps, flag gate enable
     - 0
   * - output setup at SS
     - -11.0 ps at ``scan_out[4]``
     - -15.6 ps at ``scan_out[12]``, 2 of 149
     - 0
   * - hold WNS at FF
     - met
     - +1.1 ps
     - 0
   * - clock slew at TT
     - 53.5 ps
     - 61.2 ps at one pin
     - 60 ps
   * - placed instances
     - 49,356
     - 49,250
     -

Causes
------

Output setup. The scan outputs leave the die at its south edge, between slices
2 and 3 (x 200 to 204 um), while each slice's scan outputs and their port
buffers stand at the slice's edge facing the spine. The ECO spaced the
repeaters on the straight line from the port buffer to the port, which crosses
slice 3; the legalizer put them at the slice's edges instead. The path to
``scan_out[12]`` from sign-off's report at SS:

::

     1   27.4475    0.0637    0.5397    0.8027 v u_slice3/scan_out[0] (sf_slice)
     1    9.3604    0.0169    0.0321    0.8348 v scan_port_buffer_45921/Y (BUFx16f_ASAP7_75t_SL)
     1   36.3128    0.0133    0.0316    0.8664 v eco_repeater_818552/Y (BUFx16f_ASAP7_75t_SL)
     1   14.3241    0.0295    0.1321    0.9984 v eco_repeater_718551/Y (BUFx16f_ASAP7_75t_SL)
                    0.0571    0.0166    1.0150 v scan_out[12] (out)
                                       -0.0156   slack (VIOLATED)

``eco_repeater_818552`` stands at (286.8, 131.2) um, 41 um from the port buffer
on the slice's north edge, and ``eco_repeater_718551`` at (204.2, 44.0) um on
its west edge, 170 um further on: that stage takes 132 ps.

Clock slew. The pin over the limit is a payload register of the update
engine, ``u_table/u_update/_13688_``, on the leaf net of its payload gate
``g_payload[3]``. An STA session on T7's final database (TT, then SS, final
SPEF) read the leaf buffer's output at 24.5 ps and that pin at 61.2 ps (68.2 ps
at SS): the register stands at (189, 180) um, 34 um from its leaf buffer at
(166, 169) um, where the other twelve registers of that leaf stand within 15 um.
It is not on the flag gate's branch that the ECO changed. The README of commit
8164e57 gave the flag register's move as the cause; that was not checked then
and is wrong.

Next run
--------

- Repeaters spaced along the L-shaped path that crosses the fewer macros, so
  that they stand in the channels the wire takes.
- A clock pin over a slew bound at SS joins a nearer buffer of its own gate's
  tree, where its cone takes the change in arrival.
