.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T12, /var/cache/waccamaw/build12/sf_cluster/final.odb, sha256 c1de982b71ec
.. Source: /var/cache/waccamaw/build12/handoff.work/clock.SS.figures
.. Source: /var/cache/waccamaw/build12/handoff.work/clock.TT.figures
.. Source: /var/cache/waccamaw/build12/handoff.work/clock.FF.figures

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
     - 675.0
     - 590.3
   * - SS
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 677.2
     - 584.7
   * - TT
     - ``tap_tdo``
     - fall of tck at the tck pin
     - 507.8
     - 441.7
   * - TT
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 515.0
     - 446.2
   * - FF
     - ``tap_tdo``
     - fall of tck at the tck pin
     - 410.8
     - 356.8
   * - FF
     - ``tap_tdo_en``
     - fall of tck at the tck pin
     - 424.2
     - 364.2

