.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T21, /var/cache/waccamaw/r21/sf_cluster/final.odb, sha256 bb79e324183c
.. Source: /var/cache/waccamaw/r21/handoff.work/clock.SS.figures
.. Source: /var/cache/waccamaw/r21/handoff.work/clock.TT.figures
.. Source: /var/cache/waccamaw/r21/handoff.work/clock.FF.figures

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
     - 213
     - 438.0
     - 464.5
     - 496.5
     - 58.4
     - 478.3
   * - ``clk``
     - TT
     - 213
     - 331.7
     - 350.0
     - 373.9
     - 42.2
     - 360.4
   * - ``clk``
     - FF
     - 213
     - 271.0
     - 285.3
     - 306.7
     - 35.7
     - 293.8
   * - ``tck``
     - SS
     - 24
     - 259.5
     - 263.7
     - 281.3
     - 21.8
     - 265.5
   * - ``tck``
     - TT
     - 24
     - 200.8
     - 203.7
     - 213.5
     - 12.7
     - 205.3
   * - ``tck``
     - FF
     - 24
     - 168.4
     - 170.6
     - 176.9
     - 8.6
     - 171.9

.. list-table:: Clock arrival at the slices' clock pins
   :header-rows: 1

   * - Corner
     - ``u_slice0/clk`` (ps)
     - ``u_slice1/clk`` (ps)
     - ``u_slice2/clk`` (ps)
     - ``u_slice3/clk`` (ps)
   * - SS
     - 202.2
     - 230.1
     - 209.3
     - 229.3
   * - TT
     - 159.3
     - 184.8
     - 166.1
     - 184.3
   * - FF
     - 135.2
     - 159.0
     - 141.6
     - 158.5

