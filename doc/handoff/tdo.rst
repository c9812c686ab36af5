.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T8, /var/cache/waccamaw/relbuild2/sf_cluster/final.odb, sha256 7c55027ab7bc
.. Source: /var/cache/waccamaw/relbuild2/handoff.work/clock.SS.figures
.. Source: /var/cache/waccamaw/relbuild2/handoff.work/clock.TT.figures
.. Source: /var/cache/waccamaw/relbuild2/handoff.work/clock.FF.figures

.. list-table:: TDO clock to pin
   :header-rows: 1

   * - Corner
     - Port
     - Launching edge
     - Longest (ps)
     - Shortest (ps)
   * - SS
     - ``tap_tdo``
     - fall of tck at the tck pin
     - 592.6
     - 516.7
   * - SS
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 590.6
     - 501.4
   * - TT
     - ``tap_tdo``
     - fall of tck at the tck pin
     - 427.8
     - 376.0
   * - TT
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 429.5
     - 374.6
   * - FF
     - ``tap_tdo``
     - fall of tck at the tck pin
     - 336.0
     - 294.3
   * - FF
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 343.6
     - 296.4

