VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fft_block
  CLASS BLOCK ;
  FOREIGN fft_block 0 0 ;
  ORIGIN 0 0 ;
  SIZE 779.520 BY 608.580 ;
  SYMMETRY X Y ;
  PIN spec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 28.040 1.000 28.240 ;
    END
  END spec_data[0]
  PIN spec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 44.420 1.000 44.620 ;
    END
  END spec_data[1]
  PIN spec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 60.380 1.000 60.580 ;
    END
  END spec_data[2]
  PIN spec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 76.760 1.000 76.960 ;
    END
  END spec_data[3]
  PIN spec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 93.140 1.000 93.340 ;
    END
  END spec_data[4]
  PIN spec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 109.100 1.000 109.300 ;
    END
  END spec_data[5]
  PIN spec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 125.480 1.000 125.680 ;
    END
  END spec_data[6]
  PIN spec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 141.860 1.000 142.060 ;
    END
  END spec_data[7]
  PIN spec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 157.820 1.000 158.020 ;
    END
  END spec_data[8]
  PIN spec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 174.200 1.000 174.400 ;
    END
  END spec_data[9]
  PIN spec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 190.580 1.000 190.780 ;
    END
  END spec_data[10]
  PIN spec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 206.540 1.000 206.740 ;
    END
  END spec_data[11]
  PIN spec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 222.920 1.000 223.120 ;
    END
  END spec_data[12]
  PIN spec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 239.300 1.000 239.500 ;
    END
  END spec_data[13]
  PIN spec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 255.260 1.000 255.460 ;
    END
  END spec_data[14]
  PIN spec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 271.640 1.000 271.840 ;
    END
  END spec_data[15]
  PIN spec_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 288.020 1.000 288.220 ;
    END
  END spec_data[16]
  PIN spec_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 303.980 1.000 304.180 ;
    END
  END spec_data[17]
  PIN spec_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 320.360 1.000 320.560 ;
    END
  END spec_data[18]
  PIN spec_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 336.740 1.000 336.940 ;
    END
  END spec_data[19]
  PIN spec_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 353.120 1.000 353.320 ;
    END
  END spec_data[20]
  PIN spec_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 369.080 1.000 369.280 ;
    END
  END spec_data[21]
  PIN spec_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 385.460 1.000 385.660 ;
    END
  END spec_data[22]
  PIN spec_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 401.840 1.000 402.040 ;
    END
  END spec_data[23]
  PIN spec_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 417.800 1.000 418.000 ;
    END
  END spec_data[24]
  PIN spec_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 434.180 1.000 434.380 ;
    END
  END spec_data[25]
  PIN spec_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 450.560 1.000 450.760 ;
    END
  END spec_data[26]
  PIN spec_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 466.520 1.000 466.720 ;
    END
  END spec_data[27]
  PIN spec_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 482.900 1.000 483.100 ;
    END
  END spec_data[28]
  PIN spec_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 499.280 1.000 499.480 ;
    END
  END spec_data[29]
  PIN spec_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 515.240 1.000 515.440 ;
    END
  END spec_data[30]
  PIN spec_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 531.620 1.000 531.820 ;
    END
  END spec_data[31]
  PIN spec_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 548.000 1.000 548.200 ;
    END
  END spec_last
  PIN spec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 563.960 1.000 564.160 ;
    END
  END spec_ready
  PIN spec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 580.340 1.000 580.540 ;
    END
  END spec_valid
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 779.520 608.580 ;
    LAYER Via1 ;
      RECT 0.000 0.000 779.520 608.580 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 779.520 608.580 ;
    LAYER Via2 ;
      RECT 0.000 0.000 779.520 608.580 ;
    LAYER Metal3 ;
      RECT 1.210 0.000 779.520 608.580 ;
      RECT 0.000 0.000 1.210 27.830 ;
      RECT 0.000 28.450 1.210 44.210 ;
      RECT 0.000 44.830 1.210 60.170 ;
      RECT 0.000 60.790 1.210 76.550 ;
      RECT 0.000 77.170 1.210 92.930 ;
      RECT 0.000 93.550 1.210 108.890 ;
      RECT 0.000 109.510 1.210 125.270 ;
      RECT 0.000 125.890 1.210 141.650 ;
      RECT 0.000 142.270 1.210 157.610 ;
      RECT 0.000 158.230 1.210 173.990 ;
      RECT 0.000 174.610 1.210 190.370 ;
      RECT 0.000 190.990 1.210 206.330 ;
      RECT 0.000 206.950 1.210 222.710 ;
      RECT 0.000 223.330 1.210 239.090 ;
      RECT 0.000 239.710 1.210 255.050 ;
      RECT 0.000 255.670 1.210 271.430 ;
      RECT 0.000 272.050 1.210 287.810 ;
      RECT 0.000 288.430 1.210 303.770 ;
      RECT 0.000 304.390 1.210 320.150 ;
      RECT 0.000 320.770 1.210 336.530 ;
      RECT 0.000 337.150 1.210 352.910 ;
      RECT 0.000 353.530 1.210 368.870 ;
      RECT 0.000 369.490 1.210 385.250 ;
      RECT 0.000 385.870 1.210 401.630 ;
      RECT 0.000 402.250 1.210 417.590 ;
      RECT 0.000 418.210 1.210 433.970 ;
      RECT 0.000 434.590 1.210 450.350 ;
      RECT 0.000 450.970 1.210 466.310 ;
      RECT 0.000 466.930 1.210 482.690 ;
      RECT 0.000 483.310 1.210 499.070 ;
      RECT 0.000 499.690 1.210 515.030 ;
      RECT 0.000 515.650 1.210 531.410 ;
      RECT 0.000 532.030 1.210 547.790 ;
      RECT 0.000 548.410 1.210 563.750 ;
      RECT 0.000 564.370 1.210 580.130 ;
      RECT 0.000 580.750 1.210 608.580 ;
    LAYER Via3 ;
      RECT 0.000 0.000 779.520 608.580 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 779.520 608.580 ;
    LAYER Via4 ;
      RECT 0.000 0.000 779.520 608.580 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 779.520 608.580 ;
    LAYER TopVia1 ;
      RECT 0.000 0.000 779.520 608.580 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 779.520 608.580 ;
  END
END fft_block

END LIBRARY
