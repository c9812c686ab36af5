.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T21, /var/cache/waccamaw/r21/sf_cluster/final.odb, sha256 bb79e324183c

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Outline, width x height (um)
     - Area (um2)
   * - sf_cluster
     - 401.328 x 340.200
     - 136532
   * - sf_slice
     - 194.400 x 129.600
     - 25194

.. list-table:: Slice instances in the top
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Upper right (um)
     - Orientation
   * - ``u_slice0``
     - 0.432, 210.060
     - 194.832, 339.660
     - MX
   * - ``u_slice1``
     - 206.496, 210.060
     - 400.896, 339.660
     - MX
   * - ``u_slice2``
     - 0.432, 0.540
     - 194.832, 130.140
     - R0
   * - ``u_slice3``
     - 206.496, 0.540
     - 400.896, 130.140
     - R0

