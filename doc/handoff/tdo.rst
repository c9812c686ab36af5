.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T4, /var/cache/waccamaw/relbuild1/sf_cluster/final.odb, sha256 f633ba0d7839
.. Source: /var/cache/waccamaw/relbuild1/handoff.work/clock.SS.figures
.. Source: /var/cache/waccamaw/relbuild1/handoff.work/clock.TT.figures
.. Source: /var/cache/waccamaw/relbuild1/handoff.work/clock.FF.figures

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
     - 577.4
     - 505.2
   * - SS
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 569.7
     - 483.3
   * - TT
     - ``tap_tdo``
     - fall of tck at the tck pin
     - 420.4
     - 370.1
   * - TT
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 407.4
     - 354.4
   * - FF
     - ``tap_tdo``
     - fall of tck at the tck pin
     - 333.3
     - 292.1
   * - FF
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 320.6
     - 277.4

