.. Generated file, do not edit. Generator: scripts/handoff_figures.tcl
.. Source: run T21, /var/cache/waccamaw/r21/sf_cluster/final.odb, sha256 bb79e324183c

.. list-table:: Pin positions, centre of each pin shape
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Layer
     - x (um)
     - y (um)
   * - ``rsp_data[0]``
     - output
     - west
     - M4
     - 0.192
     - 132.876
   * - ``rsp_data[1]``
     - output
     - west
     - M4
     - 0.192
     - 134.316
   * - ``rsp_data[2]``
     - output
     - west
     - M4
     - 0.192
     - 135.756
   * - ``rsp_data[3]``
     - output
     - west
     - M4
     - 0.192
     - 137.196
   * - ``rsp_data[4]``
     - output
     - west
     - M4
     - 0.192
     - 138.636
   * - ``rsp_data[5]``
     - output
     - west
     - M4
     - 0.192
     - 140.028
   * - ``rsp_data[6]``
     - output
     - west
     - M4
     - 0.192
     - 141.468
   * - ``rsp_data[7]``
     - output
     - west
     - M4
     - 0.192
     - 142.908
   * - ``rsp_data[8]``
     - output
     - west
     - M4
     - 0.192
     - 144.348
   * - ``rsp_data[9]``
     - output
     - west
     - M4
     - 0.192
     - 145.788
   * - ``rsp_data[10]``
     - output
     - west
     - M4
     - 0.192
     - 147.228
   * - ``rsp_data[11]``
     - output
     - west
     - M4
     - 0.192
     - 148.668
   * - ``rsp_data[12]``
     - output
     - west
     - M4
     - 0.192
     - 150.108
   * - ``rsp_data[13]``
     - output
     - west
     - M4
     - 0.192
     - 151.548
   * - ``rsp_data[14]``
     - output
     - west
     - M4
     - 0.192
     - 152.988
   * - ``rsp_data[15]``
     - output
     - west
     - M4
     - 0.192
     - 154.428
   * - ``rsp_data[16]``
     - output
     - west
     - M4
     - 0.192
     - 155.868
   * - ``rsp_data[17]``
     - output
     - west
     - M4
     - 0.192
     - 157.308
   * - ``rsp_data[18]``
     - output
     - west
     - M4
     - 0.192
     - 158.748
   * - ``rsp_data[19]``
     - output
     - west
     - M4
     - 0.192
     - 160.188
   * - ``rsp_data[20]``
     - output
     - west
     - M4
     - 0.192
     - 161.628
   * - ``rsp_data[21]``
     - output
     - west
     - M4
     - 0.192
     - 163.068
   * - ``rsp_data[22]``
     - output
     - west
     - M4
     - 0.192
     - 164.508
   * - ``rsp_data[23]``
     - output
     - west
     - M4
     - 0.192
     - 165.948
   * - ``rsp_valid``
     - output
     - west
     - M4
     - 0.192
     - 167.388
   * - ``clk``
     - input
     - west
     - M4
     - 0.192
     - 170.124
   * - ``rst_n``
     - input
     - west
     - M4
     - 0.192
     - 171.084
   * - ``req_data[0]``
     - input
     - west
     - M4
     - 0.192
     - 172.380
   * - ``req_data[1]``
     - input
     - west
     - M4
     - 0.192
     - 172.908
   * - ``req_data[2]``
     - input
     - west
     - M4
     - 0.192
     - 173.484
   * - ``req_data[3]``
     - input
     - west
     - M4
     - 0.192
     - 174.012
   * - ``req_data[4]``
     - input
     - west
     - M4
     - 0.192
     - 174.540
   * - ``req_data[5]``
     - input
     - west
     - M4
     - 0.192
     - 175.116
   * - ``req_data[6]``
     - input
     - west
     - M4
     - 0.192
     - 175.644
   * - ``req_data[7]``
     - input
     - west
     - M4
     - 0.192
     - 176.172
   * - ``req_data[8]``
     - input
     - west
     - M4
     - 0.192
     - 176.748
   * - ``req_data[9]``
     - input
     - west
     - M4
     - 0.192
     - 177.276
   * - ``req_data[10]``
     - input
     - west
     - M4
     - 0.192
     - 177.804
   * - ``req_data[11]``
     - input
     - west
     - M4
     - 0.192
     - 178.380
   * - ``req_data[12]``
     - input
     - west
     - M4
     - 0.192
     - 178.908
   * - ``req_data[13]``
     - input
     - west
     - M4
     - 0.192
     - 179.436
   * - ``req_data[14]``
     - input
     - west
     - M4
     - 0.192
     - 180.012
   * - ``req_data[15]``
     - input
     - west
     - M4
     - 0.192
     - 180.540
   * - ``req_data[16]``
     - input
     - west
     - M4
     - 0.192
     - 181.068
   * - ``req_data[17]``
     - input
     - west
     - M4
     - 0.192
     - 181.644
   * - ``req_data[18]``
     - input
     - west
     - M4
     - 0.192
     - 182.172
   * - ``req_data[19]``
     - input
     - west
     - M4
     - 0.192
     - 182.748
   * - ``req_data[20]``
     - input
     - west
     - M4
     - 0.192
     - 183.276
   * - ``req_data[21]``
     - input
     - west
     - M4
     - 0.192
     - 183.804
   * - ``req_data[22]``
     - input
     - west
     - M4
     - 0.192
     - 184.380
   * - ``req_data[23]``
     - input
     - west
     - M4
     - 0.192
     - 184.908
   * - ``req_data[24]``
     - input
     - west
     - M4
     - 0.192
     - 185.436
   * - ``req_data[25]``
     - input
     - west
     - M4
     - 0.192
     - 186.012
   * - ``req_data[26]``
     - input
     - west
     - M4
     - 0.192
     - 186.540
   * - ``req_data[27]``
     - input
     - west
     - M4
     - 0.192
     - 187.068
   * - ``req_data[28]``
     - input
     - west
     - M4
     - 0.192
     - 187.644
   * - ``req_data[29]``
     - input
     - west
     - M4
     - 0.192
     - 188.172
   * - ``req_data[30]``
     - input
     - west
     - M4
     - 0.192
     - 188.700
   * - ``req_data[31]``
     - input
     - west
     - M4
     - 0.192
     - 189.276
   * - ``req_data[32]``
     - input
     - west
     - M4
     - 0.192
     - 189.804
   * - ``req_data[33]``
     - input
     - west
     - M4
     - 0.192
     - 190.332
   * - ``req_data[34]``
     - input
     - west
     - M4
     - 0.192
     - 190.908
   * - ``req_data[35]``
     - input
     - west
     - M4
     - 0.192
     - 191.436
   * - ``req_data[36]``
     - input
     - west
     - M4
     - 0.192
     - 191.964
   * - ``req_data[37]``
     - input
     - west
     - M4
     - 0.192
     - 192.540
   * - ``req_data[38]``
     - input
     - west
     - M4
     - 0.192
     - 193.068
   * - ``req_data[39]``
     - input
     - west
     - M4
     - 0.192
     - 193.644
   * - ``req_data[40]``
     - input
     - west
     - M4
     - 0.192
     - 194.172
   * - ``req_data[41]``
     - input
     - west
     - M4
     - 0.192
     - 194.700
   * - ``req_data[42]``
     - input
     - west
     - M4
     - 0.192
     - 195.276
   * - ``req_data[43]``
     - input
     - west
     - M4
     - 0.192
     - 195.804
   * - ``req_data[44]``
     - input
     - west
     - M4
     - 0.192
     - 196.332
   * - ``req_data[45]``
     - input
     - west
     - M4
     - 0.192
     - 196.908
   * - ``req_data[46]``
     - input
     - west
     - M4
     - 0.192
     - 197.436
   * - ``req_data[47]``
     - input
     - west
     - M4
     - 0.192
     - 197.964
   * - ``req_data[48]``
     - input
     - west
     - M4
     - 0.192
     - 198.540
   * - ``req_data[49]``
     - input
     - west
     - M4
     - 0.192
     - 199.068
   * - ``req_data[50]``
     - input
     - west
     - M4
     - 0.192
     - 199.596
   * - ``req_data[51]``
     - input
     - west
     - M4
     - 0.192
     - 200.172
   * - ``req_data[52]``
     - input
     - west
     - M4
     - 0.192
     - 200.700
   * - ``req_data[53]``
     - input
     - west
     - M4
     - 0.192
     - 201.228
   * - ``req_data[54]``
     - input
     - west
     - M4
     - 0.192
     - 201.804
   * - ``req_data[55]``
     - input
     - west
     - M4
     - 0.192
     - 202.332
   * - ``req_data[56]``
     - input
     - west
     - M4
     - 0.192
     - 202.860
   * - ``req_data[57]``
     - input
     - west
     - M4
     - 0.192
     - 203.436
   * - ``req_data[58]``
     - input
     - west
     - M4
     - 0.192
     - 203.964
   * - ``req_data[59]``
     - input
     - west
     - M4
     - 0.192
     - 204.540
   * - ``req_data[60]``
     - input
     - west
     - M4
     - 0.192
     - 205.068
   * - ``req_data[61]``
     - input
     - west
     - M4
     - 0.192
     - 205.596
   * - ``req_data[62]``
     - input
     - west
     - M4
     - 0.192
     - 206.172
   * - ``req_data[63]``
     - input
     - west
     - M4
     - 0.192
     - 206.700
   * - ``req_ready``
     - output
     - west
     - M4
     - 0.192
     - 207.228
   * - ``req_valid``
     - input
     - west
     - M4
     - 0.192
     - 207.804
   * - ``snp_addr[0]``
     - output
     - north
     - M5
     - 195.900
     - 340.008
   * - ``snp_addr[1]``
     - output
     - north
     - M5
     - 195.948
     - 340.008
   * - ``snp_addr[2]``
     - output
     - north
     - M5
     - 196.044
     - 340.008
   * - ``snp_addr[3]``
     - output
     - north
     - M5
     - 196.140
     - 340.008
   * - ``snp_addr[4]``
     - output
     - north
     - M5
     - 196.236
     - 340.008
   * - ``snp_addr[5]``
     - output
     - north
     - M5
     - 196.332
     - 340.008
   * - ``snp_addr[6]``
     - output
     - north
     - M5
     - 196.428
     - 340.008
   * - ``snp_addr[7]``
     - output
     - north
     - M5
     - 196.524
     - 340.008
   * - ``snp_addr[8]``
     - output
     - north
     - M5
     - 196.620
     - 340.008
   * - ``snp_addr[9]``
     - output
     - north
     - M5
     - 196.716
     - 340.008
   * - ``snp_addr[10]``
     - output
     - north
     - M5
     - 196.812
     - 340.008
   * - ``snp_addr[11]``
     - output
     - north
     - M5
     - 196.908
     - 340.008
   * - ``snp_addr[12]``
     - output
     - north
     - M5
     - 197.004
     - 340.008
   * - ``snp_addr[13]``
     - output
     - north
     - M5
     - 197.052
     - 340.008
   * - ``snp_addr[14]``
     - output
     - north
     - M5
     - 197.148
     - 340.008
   * - ``snp_addr[15]``
     - output
     - north
     - M5
     - 197.244
     - 340.008
   * - ``snp_addr[16]``
     - output
     - north
     - M5
     - 197.340
     - 340.008
   * - ``snp_addr[17]``
     - output
     - north
     - M5
     - 197.436
     - 340.008
   * - ``snp_addr[18]``
     - output
     - north
     - M5
     - 197.532
     - 340.008
   * - ``snp_addr[19]``
     - output
     - north
     - M5
     - 197.628
     - 340.008
   * - ``snp_addr[20]``
     - output
     - north
     - M5
     - 197.724
     - 340.008
   * - ``snp_addr[21]``
     - output
     - north
     - M5
     - 197.820
     - 340.008
   * - ``snp_addr[22]``
     - output
     - north
     - M5
     - 197.916
     - 340.008
   * - ``snp_addr[23]``
     - output
     - north
     - M5
     - 198.012
     - 340.008
   * - ``snp_addr[24]``
     - output
     - north
     - M5
     - 198.108
     - 340.008
   * - ``snp_addr[25]``
     - output
     - north
     - M5
     - 198.156
     - 340.008
   * - ``snp_addr[26]``
     - output
     - north
     - M5
     - 198.252
     - 340.008
   * - ``snp_addr[27]``
     - output
     - north
     - M5
     - 198.348
     - 340.008
   * - ``snp_addr[28]``
     - output
     - north
     - M5
     - 198.444
     - 340.008
   * - ``snp_addr[29]``
     - output
     - north
     - M5
     - 198.540
     - 340.008
   * - ``snp_addr[30]``
     - output
     - north
     - M5
     - 198.636
     - 340.008
   * - ``snp_addr[31]``
     - output
     - north
     - M5
     - 198.732
     - 340.008
   * - ``snp_addr[32]``
     - output
     - north
     - M5
     - 198.828
     - 340.008
   * - ``snp_addr[33]``
     - output
     - north
     - M5
     - 198.924
     - 340.008
   * - ``snp_addr[34]``
     - output
     - north
     - M5
     - 199.020
     - 340.008
   * - ``snp_addr[35]``
     - output
     - north
     - M5
     - 199.116
     - 340.008
   * - ``snp_addr[36]``
     - output
     - north
     - M5
     - 199.212
     - 340.008
   * - ``snp_addr[37]``
     - output
     - north
     - M5
     - 199.260
     - 340.008
   * - ``snp_addr[38]``
     - output
     - north
     - M5
     - 199.356
     - 340.008
   * - ``snp_addr[39]``
     - output
     - north
     - M5
     - 199.452
     - 340.008
   * - ``snp_sharers[0]``
     - output
     - north
     - M5
     - 199.548
     - 340.008
   * - ``snp_sharers[1]``
     - output
     - north
     - M5
     - 199.644
     - 340.008
   * - ``snp_sharers[2]``
     - output
     - north
     - M5
     - 199.740
     - 340.008
   * - ``snp_sharers[3]``
     - output
     - north
     - M5
     - 199.836
     - 340.008
   * - ``snp_sharers[4]``
     - output
     - north
     - M5
     - 199.932
     - 340.008
   * - ``snp_sharers[5]``
     - output
     - north
     - M5
     - 200.028
     - 340.008
   * - ``snp_sharers[6]``
     - output
     - north
     - M5
     - 200.124
     - 340.008
   * - ``snp_sharers[7]``
     - output
     - north
     - M5
     - 200.220
     - 340.008
   * - ``snp_sharers[8]``
     - output
     - north
     - M5
     - 200.316
     - 340.008
   * - ``snp_sharers[9]``
     - output
     - north
     - M5
     - 200.364
     - 340.008
   * - ``snp_sharers[10]``
     - output
     - north
     - M5
     - 200.460
     - 340.008
   * - ``snp_sharers[11]``
     - output
     - north
     - M5
     - 200.556
     - 340.008
   * - ``snp_sharers[12]``
     - output
     - north
     - M5
     - 200.652
     - 340.008
   * - ``snp_sharers[13]``
     - output
     - north
     - M5
     - 200.748
     - 340.008
   * - ``snp_sharers[14]``
     - output
     - north
     - M5
     - 200.844
     - 340.008
   * - ``snp_sharers[15]``
     - output
     - north
     - M5
     - 200.940
     - 340.008
   * - ``snp_sharers[16]``
     - output
     - north
     - M5
     - 201.036
     - 340.008
   * - ``snp_sharers[17]``
     - output
     - north
     - M5
     - 201.132
     - 340.008
   * - ``snp_sharers[18]``
     - output
     - north
     - M5
     - 201.228
     - 340.008
   * - ``snp_sharers[19]``
     - output
     - north
     - M5
     - 201.324
     - 340.008
   * - ``snp_sharers[20]``
     - output
     - north
     - M5
     - 201.420
     - 340.008
   * - ``snp_sharers[21]``
     - output
     - north
     - M5
     - 201.516
     - 340.008
   * - ``snp_sharers[22]``
     - output
     - north
     - M5
     - 201.564
     - 340.008
   * - ``snp_sharers[23]``
     - output
     - north
     - M5
     - 201.660
     - 340.008
   * - ``snp_sharers[24]``
     - output
     - north
     - M5
     - 201.756
     - 340.008
   * - ``snp_sharers[25]``
     - output
     - north
     - M5
     - 201.852
     - 340.008
   * - ``snp_sharers[26]``
     - output
     - north
     - M5
     - 201.948
     - 340.008
   * - ``snp_sharers[27]``
     - output
     - north
     - M5
     - 202.044
     - 340.008
   * - ``snp_sharers[28]``
     - output
     - north
     - M5
     - 202.140
     - 340.008
   * - ``snp_sharers[29]``
     - output
     - north
     - M5
     - 202.236
     - 340.008
   * - ``snp_sharers[30]``
     - output
     - north
     - M5
     - 202.332
     - 340.008
   * - ``snp_sharers[31]``
     - output
     - north
     - M5
     - 202.428
     - 340.008
   * - ``snp_sharers[32]``
     - output
     - north
     - M5
     - 202.524
     - 340.008
   * - ``snp_sharers[33]``
     - output
     - north
     - M5
     - 202.620
     - 340.008
   * - ``snp_sharers[34]``
     - output
     - north
     - M5
     - 202.668
     - 340.008
   * - ``snp_sharers[35]``
     - output
     - north
     - M5
     - 202.764
     - 340.008
   * - ``snp_sharers[36]``
     - output
     - north
     - M5
     - 202.860
     - 340.008
   * - ``snp_sharers[37]``
     - output
     - north
     - M5
     - 202.956
     - 340.008
   * - ``snp_sharers[38]``
     - output
     - north
     - M5
     - 203.052
     - 340.008
   * - ``snp_sharers[39]``
     - output
     - north
     - M5
     - 203.148
     - 340.008
   * - ``snp_sharers[40]``
     - output
     - north
     - M5
     - 203.244
     - 340.008
   * - ``snp_sharers[41]``
     - output
     - north
     - M5
     - 203.340
     - 340.008
   * - ``snp_sharers[42]``
     - output
     - north
     - M5
     - 203.436
     - 340.008
   * - ``snp_sharers[43]``
     - output
     - north
     - M5
     - 203.532
     - 340.008
   * - ``snp_sharers[44]``
     - output
     - north
     - M5
     - 203.628
     - 340.008
   * - ``snp_sharers[45]``
     - output
     - north
     - M5
     - 203.724
     - 340.008
   * - ``snp_sharers[46]``
     - output
     - north
     - M5
     - 203.772
     - 340.008
   * - ``snp_sharers[47]``
     - output
     - north
     - M5
     - 203.868
     - 340.008
   * - ``snp_sharers[48]``
     - output
     - north
     - M5
     - 203.964
     - 340.008
   * - ``snp_sharers[49]``
     - output
     - north
     - M5
     - 204.060
     - 340.008
   * - ``snp_sharers[50]``
     - output
     - north
     - M5
     - 204.156
     - 340.008
   * - ``snp_sharers[51]``
     - output
     - north
     - M5
     - 204.252
     - 340.008
   * - ``snp_sharers[52]``
     - output
     - north
     - M5
     - 204.348
     - 340.008
   * - ``snp_sharers[53]``
     - output
     - north
     - M5
     - 204.444
     - 340.008
   * - ``snp_sharers[54]``
     - output
     - north
     - M5
     - 204.540
     - 340.008
   * - ``snp_sharers[55]``
     - output
     - north
     - M5
     - 204.636
     - 340.008
   * - ``snp_sharers[56]``
     - output
     - north
     - M5
     - 204.732
     - 340.008
   * - ``snp_sharers[57]``
     - output
     - north
     - M5
     - 204.828
     - 340.008
   * - ``snp_sharers[58]``
     - output
     - north
     - M5
     - 204.876
     - 340.008
   * - ``snp_sharers[59]``
     - output
     - north
     - M5
     - 204.972
     - 340.008
   * - ``snp_sharers[60]``
     - output
     - north
     - M5
     - 205.068
     - 340.008
   * - ``snp_sharers[61]``
     - output
     - north
     - M5
     - 205.164
     - 340.008
   * - ``snp_sharers[62]``
     - output
     - north
     - M5
     - 205.260
     - 340.008
   * - ``snp_sharers[63]``
     - output
     - north
     - M5
     - 205.356
     - 340.008
   * - ``snp_valid``
     - output
     - north
     - M5
     - 205.452
     - 340.008
   * - ``scan_en``
     - input
     - south
     - M5
     - 195.948
     - 0.192
   * - ``scan_in[0]``
     - input
     - south
     - M5
     - 196.188
     - 0.192
   * - ``scan_in[1]``
     - input
     - south
     - M5
     - 196.428
     - 0.192
   * - ``scan_in[2]``
     - input
     - south
     - M5
     - 196.716
     - 0.192
   * - ``scan_in[3]``
     - input
     - south
     - M5
     - 196.956
     - 0.192
   * - ``scan_in[4]``
     - input
     - south
     - M5
     - 197.196
     - 0.192
   * - ``scan_in[5]``
     - input
     - south
     - M5
     - 197.436
     - 0.192
   * - ``scan_in[6]``
     - input
     - south
     - M5
     - 197.676
     - 0.192
   * - ``scan_in[7]``
     - input
     - south
     - M5
     - 197.916
     - 0.192
   * - ``scan_in[8]``
     - input
     - south
     - M5
     - 198.204
     - 0.192
   * - ``scan_in[9]``
     - input
     - south
     - M5
     - 198.444
     - 0.192
   * - ``scan_in[10]``
     - input
     - south
     - M5
     - 198.684
     - 0.192
   * - ``scan_in[11]``
     - input
     - south
     - M5
     - 198.924
     - 0.192
   * - ``scan_in[12]``
     - input
     - south
     - M5
     - 199.164
     - 0.192
   * - ``scan_in[13]``
     - input
     - south
     - M5
     - 199.404
     - 0.192
   * - ``scan_in[14]``
     - input
     - south
     - M5
     - 199.692
     - 0.192
   * - ``scan_in[15]``
     - input
     - south
     - M5
     - 199.932
     - 0.192
   * - ``scan_out[0]``
     - output
     - south
     - M5
     - 200.172
     - 0.192
   * - ``scan_out[1]``
     - output
     - south
     - M5
     - 200.412
     - 0.192
   * - ``scan_out[2]``
     - output
     - south
     - M5
     - 200.652
     - 0.192
   * - ``scan_out[3]``
     - output
     - south
     - M5
     - 200.892
     - 0.192
   * - ``scan_out[4]``
     - output
     - south
     - M5
     - 201.180
     - 0.192
   * - ``scan_out[5]``
     - output
     - south
     - M5
     - 201.420
     - 0.192
   * - ``scan_out[6]``
     - output
     - south
     - M5
     - 201.660
     - 0.192
   * - ``scan_out[7]``
     - output
     - south
     - M5
     - 201.900
     - 0.192
   * - ``scan_out[8]``
     - output
     - south
     - M5
     - 202.140
     - 0.192
   * - ``scan_out[9]``
     - output
     - south
     - M5
     - 202.380
     - 0.192
   * - ``scan_out[10]``
     - output
     - south
     - M5
     - 202.668
     - 0.192
   * - ``scan_out[11]``
     - output
     - south
     - M5
     - 202.908
     - 0.192
   * - ``scan_out[12]``
     - output
     - south
     - M5
     - 203.148
     - 0.192
   * - ``scan_out[13]``
     - output
     - south
     - M5
     - 203.388
     - 0.192
   * - ``scan_out[14]``
     - output
     - south
     - M5
     - 203.628
     - 0.192
   * - ``scan_out[15]``
     - output
     - south
     - M5
     - 203.868
     - 0.192
   * - ``tap_tdi``
     - input
     - south
     - M5
     - 204.156
     - 0.192
   * - ``tap_tdo``
     - output
     - south
     - M5
     - 204.396
     - 0.192
   * - ``tap_tdo_en``
     - output
     - south
     - M5
     - 204.636
     - 0.192
   * - ``tap_tms``
     - input
     - south
     - M5
     - 204.876
     - 0.192
   * - ``tck``
     - input
     - south
     - M5
     - 205.116
     - 0.192
   * - ``trst_n``
     - input
     - south
     - M5
     - 205.356
     - 0.192

