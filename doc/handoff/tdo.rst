.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T5, /var/cache/waccamaw/relbuild2/sf_cluster/final.odb, sha256 e6bf25ccba69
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
     - 565.5
     - 496.7
   * - SS
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 574.4
     - 485.0
   * - TT
     - ``tap_tdo``
     - fall of tck at the tck pin
     - 419.5
     - 366.3
   * - TT
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 412.8
     - 357.7
   * - FF
     - ``tap_tdo``
     - fall of tck at the tck pin
     - 336.7
     - 293.8
   * - FF
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 326.3
     - 281.6

