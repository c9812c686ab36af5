.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T21, /var/cache/waccamaw/r21/sf_cluster/final.odb, sha256 bb79e324183c
.. Source: signoff/sf_cluster.bumps.toml

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - x, first to last edge (um)
     - y (um)
   * - VSS
     - M9
     - 37
     - 1.600
     - 10.800
     - 1.632 to 392.032
     - 0.531 to 339.669
   * - VDD
     - M9
     - 37
     - 1.600
     - 10.800
     - 4.832 to 395.232
     - 0.531 to 339.669

The sign-off IR check feeds these straps from 8 x 7 bumps on a 50 um array, with 20 um pads, VDD and VSS alternating, the first bump centred at 25.664, 20.100 um (sf_cluster.bumps.toml).
