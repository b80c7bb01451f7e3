VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lef_case
  FOREIGN lef_case 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10 0 10.2 0.5 ;
    END
  END a
  PIN b[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20 0 20.2 0.5 ;
    END
  END b[0]
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  30 0 30.2 0.5 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  40 2 44 48 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
    LAYER Metal2 ;
     RECT  0 0 100 50 ;
    LAYER Metal3 ;
     RECT  0 0 100 50 ;
    LAYER Metal4 ;
     RECT  0 0 100 50 ;
    LAYER Metal5 ;
     RECT  0 0 100 50 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 50 ;
  END
END lef_case
END LIBRARY
