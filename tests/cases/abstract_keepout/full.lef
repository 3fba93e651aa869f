VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hsce
  FOREIGN hsce 0 0 ;
  CLASS BLOCK ;
  SIZE 387.418 BY 243.636 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  225.504 0 225.528 0.084 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  0 0 387.418 243.636 ;
    LAYER M2 ;
     RECT  0 0 387.418 243.636 ;
    LAYER M3 ;
     RECT  0 0 387.418 243.636 ;
    LAYER M4 ;
     RECT  0 0 387.418 243.636 ;
    LAYER M5 ;
     RECT  0 0 387.418 243.636 ;
    LAYER M6 ;
     RECT  0 0 387.418 243.636 ;
    LAYER M7 ;
     RECT  0 0 387.418 243.636 ;
    LAYER M8 ;
     RECT  0 0 387.418 243.636 ;
    LAYER M9 ;
     RECT  0 0 387.418 243.636 ;
  END
END hsce
END LIBRARY
