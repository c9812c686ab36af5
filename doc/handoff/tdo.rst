.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T21, /var/cache/waccamaw/r21/sf_cluster/final.odb, sha256 bb79e324183c
.. Source: /var/cache/waccamaw/r21/handoff.work/clock.SS.figures
.. Source: /var/cache/waccamaw/r21/handoff.work/clock.TT.figures
.. Source: /var/cache/waccamaw/r21/handoff.work/clock.FF.figures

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
     - 671.4
     - 586.5
   * - SS
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 658.6
     - 562.9
   * - TT
     - ``tap_tdo``
     - fall of tck at the tck pin
     - 500.4
     - 436.0
   * - TT
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 495.4
     - 431.3
   * - FF
     - ``tap_tdo``
     - fall of tck at the tck pin
     - 402.1
     - 349.9
   * - FF
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 409.8
     - 352.2

