.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T12, /var/cache/waccamaw/build12/sf_cluster/final.odb, sha256 c1de982b71ec
.. Source: /var/cache/waccamaw/build12/handoff.work/clock.SS.figures
.. Source: /var/cache/waccamaw/build12/handoff.work/clock.TT.figures
.. Source: /var/cache/waccamaw/build12/handoff.work/clock.FF.figures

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
     - 211
     - 414.5
     - 450.8
     - 495.9
     - 81.3
     - 468.8
   * - ``clk``
     - TT
     - 211
     - 307.2
     - 339.5
     - 372.2
     - 65.0
     - 353.2
   * - ``clk``
     - FF
     - 211
     - 247.3
     - 277.2
     - 303.3
     - 56.0
     - 288.7
   * - ``tck``
     - SS
     - 25
     - 288.1
     - 292.3
     - 309.2
     - 21.2
     - 293.9
   * - ``tck``
     - TT
     - 25
     - 222.8
     - 225.9
     - 237.0
     - 14.2
     - 227.2
   * - ``tck``
     - FF
     - 25
     - 187.0
     - 189.5
     - 197.4
     - 10.4
     - 190.5

.. list-table:: Clock arrival at the slices' clock pins
   :header-rows: 1

   * - Corner
     - ``u_slice0/clk`` (ps)
     - ``u_slice1/clk`` (ps)
     - ``u_slice2/clk`` (ps)
     - ``u_slice3/clk`` (ps)
   * - SS
     - 246.6
     - 222.7
     - 230.2
     - 244.9
   * - TT
     - 190.7
     - 173.1
     - 176.4
     - 191.2
   * - FF
     - 159.3
     - 145.5
     - 146.3
     - 161.5

