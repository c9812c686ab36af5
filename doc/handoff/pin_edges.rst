.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T21, /var/cache/waccamaw/r21/sf_cluster/final.odb, sha256 bb79e324183c

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span along the edge (um)
     - Ports
   * - west
     - 93
     - M4
     - 132.876 to 207.804
     - ``rsp_data[23:0]``, ``rsp_valid``, ``clk``, ``rst_n``, ``req_data[63:0]``, ``req_ready``, ``req_valid``
   * - north
     - 105
     - M5
     - 195.900 to 205.452
     - ``snp_addr[39:0]``, ``snp_sharers[63:0]``, ``snp_valid``
   * - south
     - 39
     - M5
     - 195.948 to 205.356
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``, ``tap_tms``, ``tck``, ``trst_n``

