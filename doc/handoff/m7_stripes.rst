.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T21, /var/cache/waccamaw/r21/sf_cluster/final.odb, sha256 bb79e324183c

.. list-table:: Reserved M7 stripes
   :header-rows: 1

   * - Figure
     - Value
   * - Stripes
     - 33
   * - Width (um)
     - 4.053 to 4.054
   * - Period (um)
     - 12.161
   * - First stripe, x (um)
     - 4.054 to 8.108
   * - Last stripe, x (um)
     - 393.220 to 397.274
   * - Extent in y
     - the full height
   * - Share of the outline's width
     - 33.3%
   * - M7 tracks in the stripes
     - 2087 of 6271 (33.3%)

