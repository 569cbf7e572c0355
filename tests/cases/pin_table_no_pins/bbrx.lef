# ----------------------------------------------------------------
# bbrx.lef  -  abstract with an outline and no pins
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
  OBS
    LAYER Metal1 ;
     RECT  0 0 1537.92 1190.7 ;
  END
END bbrx
END LIBRARY
