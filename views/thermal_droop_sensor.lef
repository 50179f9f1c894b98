# Thermal and droop sensor abstract

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_droop_sensor
  CLASS BLOCK ;
  FOREIGN thermal_droop_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 12.000 ;

  # Signal pins sit on M5 at the north edge, facing the register file.
  # M1 to M4 are blocked over the macro, and M5 runs north to south, so a
  # wire comes straight down its track onto the pin. The pin centres are
  # on the M5 track grid (0.012 + k x 0.048 um) when the macro is placed
  # R0 at an x that is a multiple of 0.048 um.
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.120 11.600 3.144 12.000 ;
    END
  END EN
  PIN START
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.504 11.600 3.528 12.000 ;
    END
  END START
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 3.888 11.600 3.912 12.000 ;
    END
  END CLK
  PIN VALID
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.272 11.600 4.296 12.000 ;
    END
  END VALID
  PIN DROOP
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.656 11.600 4.680 12.000 ;
    END
  END DROOP
  PIN TEMP[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.040 11.600 5.064 12.000 ;
    END
  END TEMP[9]
  PIN TEMP[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.424 11.600 5.448 12.000 ;
    END
  END TEMP[8]
  PIN TEMP[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.808 11.600 5.832 12.000 ;
    END
  END TEMP[7]
  PIN TEMP[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.192 11.600 6.216 12.000 ;
    END
  END TEMP[6]
  PIN TEMP[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.576 11.600 6.600 12.000 ;
    END
  END TEMP[5]
  PIN TEMP[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.960 11.600 6.984 12.000 ;
    END
  END TEMP[4]
  PIN TEMP[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.344 11.600 7.368 12.000 ;
    END
  END TEMP[3]
  PIN TEMP[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.728 11.600 7.752 12.000 ;
    END
  END TEMP[2]
  PIN TEMP[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.112 11.600 8.136 12.000 ;
    END
  END TEMP[1]
  PIN TEMP[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.496 11.600 8.520 12.000 ;
    END
  END TEMP[0]

  # Supply stripes run the full height for the straps above
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 0.960 0.000 1.560 12.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 10.440 0.000 11.040 12.000 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 12.000 ;
  END
END thermal_droop_sensor

END LIBRARY
