Top run T10
===========

Run T10 is the top of the ``make signoff`` of commit aab81bc, run in a clean
checkout whose build folder was a copy of T9's. The commit adds a port-skew
move to the ECO's clock skew step, so make redid the ECO stage at both levels.
The slice's ECO wrote the same edits and the same database as R10, so make
redid nothing after it, and the slice stays run R10. The top was redone from
its ECO stage on T9's routing (ECO 1,427 s with its reroute, second pass 187 s).

Changes since T9
----------------

- ECO: a register on a port path whose clock arrival at SS is more than 45 ps
  from the mean of the port registers joins another net of its own gate's
  tree, within 40 um, whose arrival brings it inside that bound and whose cone
  keeps setup and hold. The step finds the port registers from the ports
  through buffers, inverters and at most four other cells, and found the same
  211 that sign-off counts. Its arrivals are late arrivals with the derates,
  so it read T9's worst register 79.2 ps from the mean where sign-off, which
  takes the derate out, read 55.6 ps.

Stage lines
-----------

::

    eco skew: 211 port registers of clk, mean arrival 482.6 ps at SS
    eco skew: u_table/u_update/u_free/_8687_ 59.9 ps from the port mean at SS: joins net clknet_0_u_table\/u_update\/u_free\/g_row\[74\].u_row_gate.gclk, 1.0 um away, 24.2 ps earlier, 0 hold repairs
    eco skew: u_table/u_xbar/_4923_ 77.8 ps from the port mean at SS: joins net clknet_0_u_table\/u_xbar\/last_gclk, 12.9 um away, 35.7 ps earlier, 0 hold repairs
    eco skew: u_table/u_xbar/_4873_ 79.2 ps from the port mean at SS: joins net clknet_0_u_table\/u_xbar\/last_gclk, 21.2 um away, 37.1 ps earlier, 0 hold repairs
    eco skew: 3 port registers over 45 ps from the mean moved, 0 left
    eco: 1 setup, 3 hold and 26 slew flavour swaps, setup WNS 0.0 to 0.0 ps, hold WNS -9.1 to -4.3 ps, 283 s
    eco: 40 new cells, hold buffers ahead of 4 endpoints
    eco: 130 nets routed again, 0 DRC violations, 1079 s
    (second pass) eco: 0 new cells, hold buffers ahead of 0 endpoints
    final: 48443 standard cells (6444 um2), 125201 filler and tap cells, 12 macros

``u_table/u_xbar/_4873_`` heads scan chain 12, and the other two are port
registers at the bottom of the crossbar's ``last_gclk`` tree and of a free-list
row gate's tree. On the slice the
step found 262 port registers and moved none; the slice's port registers sat
within 21.6 ps of their mean at R10's sign-off.

Sign-off
--------

Inside the make (``signoff run signoff/sf_cluster.toml -j 8 --record``):

::

    pass setup/func/SS 0.005792 ns (at least 0), u_table/u_way3/u_vector/u_sram.g_256x64.u_macro/rd_out[55] to u_table/u_assemble/_4050_/D
    pass output_setup/func/SS 0.04226 ns (at least 0), u_slice3/scan_out[0] to scan_out[12]
    pass hold/func/FF 0.003841 ns (at least 0), u_table/u_xbar/g_queue[0].u_queue/_2531_/QN to u_table/u_xbar/_4904_/SI
    pass port_skew/func/SS/clk 0.054308 ns (at most 0.05555), u_req_port/_1365_/CLK at 0.4145, mean 0.4689; 0 of 211 port registers over
    pass slew/func/TT 49.616 ps (at most 60), u_table/u_update/_13608_/CLK; 0 of 6592 pins over
    pass drop/VDD 1.7749 % (at most 2), 11.2 mV at macro_clock_wire_26323 (234.144, 160.11)
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS sf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's sign-off in the same make ended ``SIGNOFF PASS sf_slice: 28
passed``. The mutant check at the top caught 28 of 30 and 19 of 20 in control
logic (survivors 2, 8 and 98), and the few-patterns goal reads 0.996.

The worst port register is now an early one, ``u_req_port/_1365_``, 54.3 ps
before the mean, 1.2 ps inside the bound. The step moves only late registers
in this run; an early one would need a later branch, which the step can take
(a capture move), but its measure read this register inside 45 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - T9
     - T10
     - limit
   * - internal setup WNS at SS
     - +5.3 ps
     - +5.8 ps
     - 0
   * - output setup at SS
     - +42.3 ps
     - +42.3 ps
     - 0
   * - hold WNS at FF
     - +3.9 ps
     - +3.8 ps
     - 0
   * - clock slew at TT
     - 49.6 ps
     - 49.6 ps
     - 60 ps
   * - port skew at SS
     - 55.6 ps (late, ``u_table/u_xbar/_4873_``)
     - 54.3 ps (early, ``u_req_port/_1365_``)
     - 55.55 ps
   * - IR drop
     - 1.77%
     - 1.77%
     - 2.0%
   * - placed instances
     - 48,443
     - 48,443
     -

Placed instances by class are those of T9 (the moves change nets only):
logic 23,229, flops 6,592, clock gates and ties 410, clock tree 2,023, hold
buffers 12,173 (11,087 of them on scan inputs), scan enable tree 562, other
repair buffers 3,454. The cluster holds 4 x 32,499 + 48,443 = 178,439 placed
instances.
