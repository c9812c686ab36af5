.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: /var/cache/waccamaw/build12/signoff/sf_slice/report.json
.. Source: /var/cache/waccamaw/build12/signoff/sf_cluster/report.json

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
     - pass, at u_tag_array/macro_clock_pins_34778 (169.506, 1.35), on this database; power 29.8 mW on the run test=mbist, mode mbist, corner SS
   * - sf_slice
     - VSS
     - 0.17
     - 1.1
     - 0.4
     - pass, at u_tag_array/macro_clock_pins_34778 (169.506, 1.08), on this database; power 29.8 mW on the run test=mbist, mode mbist, corner SS
   * - sf_cluster
     - VDD
     - 1.77
     - 11.2
     - 2
     - pass, at macro_clock_wire_26323 (234.144, 160.11), on this database; power 157.2 mW on the run test=mbist, mode mbist, corner SS
   * - sf_cluster
     - VSS
     - 1.62
     - 10.2
     - 2
     - pass, at u_slice2 (97.632, 65.043), on this database; power 157.2 mW on the run test=mbist, mode mbist, corner SS
   * - both levels
     - worst of each
     - 1.94
     - 
     - 2.4
     - the sum of the worst rail of each level

