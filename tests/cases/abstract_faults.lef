# Broken copy of the block's abstract for the abstract check, cut down to a
# 17.28 x 10.8 um die with eight ports. Faults: the SIZE, an M7 obstruction
# across a reserved track, a wide M7 obstruction without DESIGNRULEWIDTH
# between two of them, an obstruction on M8, req0_data[0] north of
# req0_valid, lnk0_vc[0] on M5, no pin for rst_n and a missing VSS strap.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO abstract_faults
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN abstract_faults 0 0 ;
  SIZE 17.280 BY 10.530 ;
  SYMMETRY X ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 3.840 1.071 3.872 9.729 ;
      LAYER M7 ;
        RECT 9.216 1.071 9.248 9.729 ;
      LAYER M7 ;
        RECT 14.592 1.071 14.624 9.729 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 1.152 1.071 1.184 9.729 ;
      LAYER M7 ;
        RECT 11.904 1.071 11.936 9.729 ;
    END
  END VSS
  PIN cfg_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 8.160 0.000 8.184 0.240 ;
    END
  END cfg_clk
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 8.640 0.000 8.664 0.240 ;
    END
  END clk
  PIN lnk0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 17.040 9.456 17.280 9.480 ;
    END
  END lnk0_valid
  PIN lnk0_vc[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.256 8.976 17.280 9.216 ;
    END
  END lnk0_vc[0]
  PIN lnk0_vc[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 17.040 8.496 17.280 8.520 ;
    END
  END lnk0_vc[1]
  PIN req0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.496 0.240 8.520 ;
    END
  END req0_data[0]
  PIN req0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.576 0.240 6.600 ;
    END
  END req0_data[1]
  PIN req0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.536 0.240 7.560 ;
    END
  END req0_ready
  PIN req0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.016 0.240 8.040 ;
    END
  END req0_valid
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 17.280 10.800 ;
    LAYER M2 ;
      RECT 0.000 0.000 17.280 10.800 ;
    LAYER M3 ;
      RECT 0.000 0.000 17.280 10.800 ;
    LAYER M4 ;
      RECT 0.500 0.500 16.500 10.300 ;
    LAYER M5 ;
      RECT 0.500 0.500 16.500 10.300 ;
    LAYER M6 ;
      RECT 0.000 0.000 17.280 10.800 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
      RECT 2.048 0.000 2.144 10.800 ;
      RECT 4.200 2.000 4.400 3.000 ;
    LAYER M7 ;
      RECT 3.008 0.000 3.104 10.800 ;
    LAYER M8 ;
      RECT 0.000 5.000 17.280 5.500 ;
  END
END abstract_faults

END LIBRARY
