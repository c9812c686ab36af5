.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T8, /var/cache/waccamaw/relbuild2/sf_cluster/final.odb, sha256 7c55027ab7bc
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
     - 407.7
     - 439.0
     - 493.2
     - 85.5
     - 444.8
   * - ``clk``
     - TT
     - 212
     - 306.9
     - 331.2
     - 369.3
     - 62.3
     - 336.7
   * - ``clk``
     - FF
     - 212
     - 251.9
     - 272.2
     - 301.3
     - 49.4
     - 277.5
   * - ``tck``
     - SS
     - 25
     - 245.6
     - 249.7
     - 259.9
     - 14.4
     - 252.5
   * - ``tck``
     - TT
     - 25
     - 185.2
     - 188.4
     - 195.0
     - 9.8
     - 190.6
   * - ``tck``
     - FF
     - 25
     - 151.3
     - 154.0
     - 158.6
     - 7.3
     - 155.7

.. list-table:: Clock arrival at the slices' clock pins
   :header-rows: 1

   * - Corner
     - ``u_slice0/clk`` (ps)
     - ``u_slice1/clk`` (ps)
     - ``u_slice2/clk`` (ps)
     - ``u_slice3/clk`` (ps)
   * - SS
     - 225.6
     - 227.7
     - 232.1
     - 249.4
   * - TT
     - 173.8
     - 178.5
     - 183.6
     - 199.2
   * - FF
     - 146.2
     - 151.2
     - 156.6
     - 170.9

