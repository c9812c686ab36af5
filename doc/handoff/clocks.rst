.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T4, /var/cache/waccamaw/relbuild1/sf_cluster/final.odb, sha256 f633ba0d7839
.. Source: /var/cache/waccamaw/relbuild1/handoff.work/clock.SS.figures
.. Source: /var/cache/waccamaw/relbuild1/handoff.work/clock.TT.figures
.. Source: /var/cache/waccamaw/relbuild1/handoff.work/clock.FF.figures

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
     - 412.8
     - 443.8
     - 529.1
     - 116.3
     - 453.4
   * - ``clk``
     - TT
     - 212
     - 306.6
     - 332.3
     - 395.5
     - 88.9
     - 342.1
   * - ``clk``
     - FF
     - 212
     - 247.5
     - 270.6
     - 321.3
     - 73.8
     - 280.3
   * - ``tck``
     - SS
     - 25
     - 244.9
     - 248.7
     - 257.9
     - 13.0
     - 252.0
   * - ``tck``
     - TT
     - 25
     - 179.7
     - 182.5
     - 189.2
     - 9.5
     - 185.0
   * - ``tck``
     - FF
     - 25
     - 143.6
     - 145.8
     - 151.0
     - 7.4
     - 147.8

.. list-table:: Clock arrival at the slices' clock pins
   :header-rows: 1

   * - Corner
     - ``u_slice0/clk`` (ps)
     - ``u_slice1/clk`` (ps)
     - ``u_slice2/clk`` (ps)
     - ``u_slice3/clk`` (ps)
   * - SS
     - 235.8
     - 241.3
     - 248.5
     - 233.1
   * - TT
     - 177.7
     - 185.7
     - 188.5
     - 177.9
   * - FF
     - 145.9
     - 154.6
     - 155.4
     - 147.5

