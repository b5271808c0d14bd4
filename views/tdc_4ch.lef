# Abstract of the four-channel TDC hard macro, drawn from its data sheet
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tdc_4ch
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tdc_4ch 0 0 ;
  SIZE 320.000 BY 160.000 ;
  SYMMETRY X Y ;

  # SPAD inputs on the west edge, facing the chip's spad_hit pins. Every pin lies on a Metal5
  # track when the macro's origin is on the 0.42 um track grid.
  # The data sheet gives no gate area, so each input takes that of sg13g2_buf_1's input.
  PIN hit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 59.960 1.000 60.160 ;
    END
  END hit[0]
  PIN hit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 70.040 1.000 70.240 ;
    END
  END hit[1]
  PIN hit[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 80.120 1.000 80.320 ;
    END
  END hit[2]
  PIN hit[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 90.200 1.000 90.400 ;
    END
  END hit[3]
  # Clock and outputs on the east edge, facing tdc_capture, with the clock between channels 1 and 2
  PIN valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 46.100 320.000 46.300 ;
    END
  END valid[0]
  PIN fraction0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 48.620 320.000 48.820 ;
    END
  END fraction0[0]
  PIN fraction0[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 51.140 320.000 51.340 ;
    END
  END fraction0[1]
  PIN fraction0[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 53.660 320.000 53.860 ;
    END
  END fraction0[2]
  PIN fraction0[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 56.180 320.000 56.380 ;
    END
  END fraction0[3]
  PIN fraction0[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 58.700 320.000 58.900 ;
    END
  END fraction0[4]
  PIN valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 61.220 320.000 61.420 ;
    END
  END valid[1]
  PIN fraction1[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 63.740 320.000 63.940 ;
    END
  END fraction1[0]
  PIN fraction1[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 66.260 320.000 66.460 ;
    END
  END fraction1[1]
  PIN fraction1[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 68.780 320.000 68.980 ;
    END
  END fraction1[2]
  PIN fraction1[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 71.300 320.000 71.500 ;
    END
  END fraction1[3]
  PIN fraction1[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 73.820 320.000 74.020 ;
    END
  END fraction1[4]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 78.860 320.000 79.060 ;
    END
  END clk
  PIN valid[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 83.900 320.000 84.100 ;
    END
  END valid[2]
  PIN fraction2[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 86.420 320.000 86.620 ;
    END
  END fraction2[0]
  PIN fraction2[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 88.940 320.000 89.140 ;
    END
  END fraction2[1]
  PIN fraction2[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 91.460 320.000 91.660 ;
    END
  END fraction2[2]
  PIN fraction2[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 93.980 320.000 94.180 ;
    END
  END fraction2[3]
  PIN fraction2[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 96.500 320.000 96.700 ;
    END
  END fraction2[4]
  PIN valid[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 99.020 320.000 99.220 ;
    END
  END valid[3]
  PIN fraction3[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 101.540 320.000 101.740 ;
    END
  END fraction3[0]
  PIN fraction3[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 104.060 320.000 104.260 ;
    END
  END fraction3[1]
  PIN fraction3[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 106.580 320.000 106.780 ;
    END
  END fraction3[2]
  PIN fraction3[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 109.100 320.000 109.300 ;
    END
  END fraction3[3]
  PIN fraction3[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 319.000 111.620 320.000 111.820 ;
    END
  END fraction3[4]
  # Supply straps across the block, for the TopMetal2 straps of VDD_TDC and VSS above
  PIN VDD_TDC
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 18.000 0.000 22.000 160.000 ;
        RECT 98.000 0.000 102.000 160.000 ;
        RECT 178.000 0.000 182.000 160.000 ;
        RECT 258.000 0.000 262.000 160.000 ;
    END
  END VDD_TDC
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 58.000 0.000 62.000 160.000 ;
        RECT 138.000 0.000 142.000 160.000 ;
        RECT 218.000 0.000 222.000 160.000 ;
        RECT 298.000 0.000 302.000 160.000 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 320.000 160.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 320.000 160.000 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 320.000 160.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 320.000 160.000 ;
    # The data sheet leaves the upper layers to the macro: Metal5 is kept clear but for a strip
    # along each pin edge, and TopMetal1 but for the supply straps and their spacing.
    LAYER Metal5 ;
      RECT 1.500 0.000 318.500 160.000 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 16.000 160.000 ;
      RECT 24.000 0.000 56.000 160.000 ;
      RECT 64.000 0.000 96.000 160.000 ;
      RECT 104.000 0.000 136.000 160.000 ;
      RECT 144.000 0.000 176.000 160.000 ;
      RECT 184.000 0.000 216.000 160.000 ;
      RECT 224.000 0.000 256.000 160.000 ;
      RECT 264.000 0.000 296.000 160.000 ;
      RECT 304.000 0.000 320.000 160.000 ;
  END
END tdc_4ch

END LIBRARY
