.. Generated from the hand-off LEF of marsabit_shb by scripts/pin_table.py (make pin-table).

=============  ======  ===============  =============  =========
pin            layer   edge             position (um)  direction
=============  ======  ===============  =============  =========
ahb_addr[0]    Metal2  bottom           x 806.88       input
ahb_addr[1]    Metal2  bottom           x 809.76       input
ahb_addr[2]    Metal2  bottom           x 812.64       input
ahb_addr[3]    Metal2  bottom           x 816.00       input
ahb_addr[4]    Metal2  bottom           x 818.88       input
ahb_addr[5]    Metal2  bottom           x 821.76       input
ahb_addr[6]    Metal2  bottom           x 825.12       input
ahb_addr[7]    Metal2  bottom           x 828.00       input
ahb_addr[8]    Metal2  bottom           x 830.88       input
ahb_addr[9]    Metal2  bottom           x 833.76       input
ahb_addr[10]   Metal2  bottom           x 837.12       input
ahb_addr[11]   Metal2  bottom           x 840.00       input
ahb_addr[12]   Metal2  bottom           x 842.88       input
ahb_addr[13]   Metal2  bottom           x 846.24       input
ahb_rdata[0]   Metal2  bottom           x 849.12       output
ahb_rdata[1]   Metal2  bottom           x 852.00       output
ahb_rdata[2]   Metal2  bottom           x 854.88       output
ahb_rdata[3]   Metal2  bottom           x 858.24       output
ahb_rdata[4]   Metal2  bottom           x 861.12       output
ahb_rdata[5]   Metal2  bottom           x 864.00       output
ahb_rdata[6]   Metal2  bottom           x 867.36       output
ahb_rdata[7]   Metal2  bottom           x 870.24       output
ahb_rdata[8]   Metal2  bottom           x 873.12       output
ahb_rdata[9]   Metal2  bottom           x 876.48       output
ahb_rdata[10]  Metal2  bottom           x 879.36       output
ahb_rdata[11]  Metal2  bottom           x 882.24       output
ahb_rdata[12]  Metal2  bottom           x 885.12       output
ahb_rdata[13]  Metal2  bottom           x 888.48       output
ahb_rdata[14]  Metal2  bottom           x 891.36       output
ahb_rdata[15]  Metal2  bottom           x 894.24       output
ahb_rdata[16]  Metal2  bottom           x 897.60       output
ahb_rdata[17]  Metal2  bottom           x 900.48       output
ahb_rdata[18]  Metal2  bottom           x 903.36       output
ahb_rdata[19]  Metal2  bottom           x 906.24       output
ahb_rdata[20]  Metal2  bottom           x 909.60       output
ahb_rdata[21]  Metal2  bottom           x 912.48       output
ahb_rdata[22]  Metal2  bottom           x 915.36       output
ahb_rdata[23]  Metal2  bottom           x 918.72       output
ahb_rdata[24]  Metal2  bottom           x 921.60       output
ahb_rdata[25]  Metal2  bottom           x 924.48       output
ahb_rdata[26]  Metal2  bottom           x 927.36       output
ahb_rdata[27]  Metal2  bottom           x 930.72       output
ahb_rdata[28]  Metal2  bottom           x 933.60       output
ahb_rdata[29]  Metal2  bottom           x 936.48       output
ahb_rdata[30]  Metal2  bottom           x 939.84       output
ahb_rdata[31]  Metal2  bottom           x 942.72       output
ahb_ready      Metal2  bottom           x 945.60       input
ahb_readyout   Metal2  bottom           x 948.96       output
ahb_resp       Metal2  bottom           x 951.84       output
ahb_sel        Metal2  bottom           x 954.72       input
ahb_size[0]    Metal2  bottom           x 957.60       input
ahb_size[1]    Metal2  bottom           x 960.96       input
ahb_size[2]    Metal2  bottom           x 963.84       input
ahb_trans[0]   Metal2  bottom           x 966.72       input
ahb_trans[1]   Metal2  bottom           x 970.08       input
ahb_wdata[0]   Metal2  bottom           x 972.96       input
ahb_wdata[1]   Metal2  bottom           x 975.84       input
ahb_wdata[2]   Metal2  bottom           x 978.72       input
ahb_wdata[3]   Metal2  bottom           x 982.08       input
ahb_wdata[4]   Metal2  bottom           x 984.96       input
ahb_wdata[5]   Metal2  bottom           x 987.84       input
ahb_wdata[6]   Metal2  bottom           x 991.20       input
ahb_wdata[7]   Metal2  bottom           x 994.08       input
ahb_wdata[8]   Metal2  bottom           x 996.96       input
ahb_wdata[9]   Metal2  bottom           x 999.84       input
ahb_wdata[10]  Metal2  bottom           x 1003.20      input
ahb_wdata[11]  Metal2  bottom           x 1006.08      input
ahb_wdata[12]  Metal2  bottom           x 1008.96      input
ahb_wdata[13]  Metal2  bottom           x 1012.32      input
ahb_wdata[14]  Metal2  bottom           x 1015.20      input
ahb_wdata[15]  Metal2  bottom           x 1018.08      input
ahb_wdata[16]  Metal2  bottom           x 1021.44      input
ahb_wdata[17]  Metal2  bottom           x 1024.32      input
ahb_wdata[18]  Metal2  bottom           x 1027.20      input
ahb_wdata[19]  Metal2  bottom           x 1030.08      input
ahb_wdata[20]  Metal2  bottom           x 1033.44      input
ahb_wdata[21]  Metal2  bottom           x 1036.32      input
ahb_wdata[22]  Metal2  bottom           x 1039.20      input
ahb_wdata[23]  Metal2  bottom           x 1042.56      input
ahb_wdata[24]  Metal2  bottom           x 1045.44      input
ahb_wdata[25]  Metal2  bottom           x 1048.32      input
ahb_wdata[26]  Metal2  bottom           x 1051.20      input
ahb_wdata[27]  Metal2  bottom           x 1054.56      input
ahb_wdata[28]  Metal2  bottom           x 1057.44      input
ahb_wdata[29]  Metal2  bottom           x 1060.32      input
ahb_wdata[30]  Metal2  bottom           x 1063.68      input
ahb_wdata[31]  Metal2  bottom           x 1066.56      input
ahb_write      Metal2  bottom           x 1069.44      input
core_clk       Metal2  bottom           x 1072.32      input
core_rst_n     Metal2  bottom           x 1075.68      input
fabric_clk     Metal2  bottom           x 1078.56      input
fabric_rst_n   Metal2  bottom           x 1081.44      input
irq_error      Metal2  bottom           x 1084.80      output
irq_frame      Metal2  bottom           x 1087.68      output
scan_en        Metal2  bottom           x 1090.56      input
scan_in[0]     Metal2  bottom           x 1093.92      input
scan_in[1]     Metal2  bottom           x 1096.80      input
scan_in[2]     Metal2  bottom           x 1099.68      input
scan_in[3]     Metal2  bottom           x 1102.56      input
scan_in[4]     Metal2  bottom           x 1105.92      input
scan_in[5]     Metal2  bottom           x 1108.80      input
scan_in[6]     Metal2  bottom           x 1111.68      input
scan_in[7]     Metal2  bottom           x 1115.04      input
scan_out[0]    Metal2  bottom           x 1117.92      output
scan_out[1]    Metal2  bottom           x 1120.80      output
scan_out[2]    Metal2  bottom           x 1123.68      output
scan_out[3]    Metal2  bottom           x 1127.04      output
scan_out[4]    Metal2  bottom           x 1129.92      output
scan_out[5]    Metal2  bottom           x 1132.80      output
scan_out[6]    Metal2  bottom           x 1136.16      output
scan_out[7]    Metal2  bottom           x 1139.04      output
test_mode      Metal2  bottom           x 1141.92      input
spec_data[0]   Metal3  notch, vertical  y 772.80       input
spec_data[1]   Metal3  notch, vertical  y 789.18       input
spec_data[2]   Metal3  notch, vertical  y 805.14       input
spec_data[3]   Metal3  notch, vertical  y 821.52       input
spec_data[4]   Metal3  notch, vertical  y 837.90       input
spec_data[5]   Metal3  notch, vertical  y 853.86       input
spec_data[6]   Metal3  notch, vertical  y 870.24       input
spec_data[7]   Metal3  notch, vertical  y 886.62       input
spec_data[8]   Metal3  notch, vertical  y 902.58       input
spec_data[9]   Metal3  notch, vertical  y 918.96       input
spec_data[10]  Metal3  notch, vertical  y 935.34       input
spec_data[11]  Metal3  notch, vertical  y 951.30       input
spec_data[12]  Metal3  notch, vertical  y 967.68       input
spec_data[13]  Metal3  notch, vertical  y 984.06       input
spec_data[14]  Metal3  notch, vertical  y 1000.02      input
spec_data[15]  Metal3  notch, vertical  y 1016.40      input
spec_data[16]  Metal3  notch, vertical  y 1032.78      input
spec_data[17]  Metal3  notch, vertical  y 1048.74      input
spec_data[18]  Metal3  notch, vertical  y 1065.12      input
spec_data[19]  Metal3  notch, vertical  y 1081.50      input
spec_data[20]  Metal3  notch, vertical  y 1097.88      input
spec_data[21]  Metal3  notch, vertical  y 1113.84      input
spec_data[22]  Metal3  notch, vertical  y 1130.22      input
spec_data[23]  Metal3  notch, vertical  y 1146.60      input
spec_data[24]  Metal3  notch, vertical  y 1162.56      input
spec_data[25]  Metal3  notch, vertical  y 1178.94      input
spec_data[26]  Metal3  notch, vertical  y 1195.32      input
spec_data[27]  Metal3  notch, vertical  y 1211.28      input
spec_data[28]  Metal3  notch, vertical  y 1227.66      input
spec_data[29]  Metal3  notch, vertical  y 1244.04      input
spec_data[30]  Metal3  notch, vertical  y 1260.00      input
spec_data[31]  Metal3  notch, vertical  y 1276.38      input
spec_last      Metal3  notch, vertical  y 1292.76      input
spec_ready     Metal3  notch, vertical  y 1308.72      output
spec_valid     Metal3  notch, vertical  y 1325.10      input
=============  ======  ===============  =============  =========

======  =========  ======  ==========  ======
supply  layer      straps  width (um)  use
======  =========  ======  ==========  ======
VDD     TopMetal1  25      5.00        power
VSS     TopMetal1  26      5.00        ground
======  =========  ======  ==========  ======
