# ----------------------------------------------------------------
# bbrx.lef  -  abstract with one pin inside the outline
# ----------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bbrx
  FOREIGN bbrx 0 0 ;
  CLASS BLOCK ;
  SIZE 1537.92 BY 1190.7 ;
  PIN adc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 366.56 1 366.76 ;
    END
  END adc_clk
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 232.16 1 232.36 ;
    END
  END adc_data[0]
  # Moved 12 um in from the west edge
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  12 236.36 13 236.56 ;
    END
  END adc_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  70.7 0 72.9 1190.7 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1537.92 1190.7 ;
  END
END bbrx
END LIBRARY
