.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T5, /var/cache/waccamaw/relbuild2/sf_cluster/final.odb, sha256 e6bf25ccba69
.. Source: /var/cache/waccamaw/relbuild2/handoff.work/clock.SS.figures
.. Source: /var/cache/waccamaw/relbuild2/handoff.work/clock.TT.figures
.. Source: /var/cache/waccamaw/relbuild2/handoff.work/clock.FF.figures

.. list-table:: Clock latency at the port registers, functional mode
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Lowest (ps)
     - Mean (ps)
     - Highest (ps)
     - Skew (ps)
     - Mean of all registers (ps)
   * - ``clk``
     - SS
     - 212
     - 414.7
     - 439.2
     - 479.5
     - 64.9
     - 441.6
   * - ``clk``
     - TT
     - 212
     - 313.4
     - 335.5
     - 365.1
     - 51.7
     - 338.3
   * - ``clk``
     - FF
     - 212
     - 257.2
     - 278.1
     - 302.0
     - 44.8
     - 281.2
   * - ``tck``
     - SS
     - 25
     - 244.4
     - 248.1
     - 256.1
     - 11.7
     - 250.4
   * - ``tck``
     - TT
     - 25
     - 181.3
     - 184.1
     - 190.6
     - 9.2
     - 186.0
   * - ``tck``
     - FF
     - 25
     - 146.2
     - 148.4
     - 153.9
     - 7.7
     - 150.1

.. list-table:: Clock arrival at the slices' clock pins
   :header-rows: 1

   * - Corner
     - ``u_slice0/clk`` (ps)
     - ``u_slice1/clk`` (ps)
     - ``u_slice2/clk`` (ps)
     - ``u_slice3/clk`` (ps)
   * - SS
     - 210.6
     - 222.5
     - 211.1
     - 224.2
   * - TT
     - 164.1
     - 178.0
     - 167.7
     - 179.2
   * - FF
     - 138.9
     - 152.7
     - 143.1
     - 153.5

