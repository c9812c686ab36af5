.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: /var/cache/waccamaw/r21/signoff/sf_slice/report.json
.. Source: /var/cache/waccamaw/r21/signoff/sf_cluster/report.json

.. list-table:: Static IR drop from sign-off
   :header-rows: 1

   * - Level
     - Rail
     - Drop (%)
     - Drop (mV)
     - Limit (%)
     - Status, worst point and load
   * - sf_slice
     - VDD
     - 0.17
     - 1.1
     - 0.4
     - pass, at u_tag_array/macro_clock_pins_34468 (169.506, 1.35), on this database; power 29.68 mW on the run test=mbist, mode mbist, corner SS
   * - sf_slice
     - VSS
     - 0.17
     - 1.1
     - 0.4
     - pass, at u_tag_array/macro_clock_pins_34468 (169.506, 1.08), on this database; power 29.68 mW on the run test=mbist, mode mbist, corner SS
   * - sf_cluster
     - VDD
     - 1.59
     - 10.0
     - 2
     - pass, at u_slice0 (97.632, 274.773), on this database; power 156.5 mW on the run test=mbist, mode mbist, corner SS
   * - sf_cluster
     - VSS
     - 1.61
     - 10.2
     - 2
     - pass, at u_slice2 (97.632, 65.043), on this database; power 156.5 mW on the run test=mbist, mode mbist, corner SS
   * - both levels
     - worst of each
     - 1.78
     - 
     - 2.4
     - the sum of the worst rail of each level

