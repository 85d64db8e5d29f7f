VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wqm
  CLASS BLOCK ;
  FOREIGN wqm 0 0 ;
  SIZE 238.14 BY 238.14 ;
  PIN pi_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.83 120.168 119.07 120.192 ;
    END
  END pi_valid
  OBS
    LAYER M2 ;
     RECT  0 0 238.14 119.07 ;
     RECT  0 119.07 119.07 238.14 ;
    LAYER M4 ;
     RECT  0 0 238.14 238.14 ;
  END
END wqm

END LIBRARY
