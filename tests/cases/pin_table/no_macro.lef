VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO iwa_slice
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.976 0.084 3 ;
    END
  END clk
  PIN ig0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.16 8.916 2.184 9 ;
    END
  END ig0_valid
  PIN ig0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 4.8 20 4.824 ;
    END
  END ig0_ready
  OBS
    LAYER M5 ;
      RECT  1 1 19 9 ;
  END
END iwa_slice

END LIBRARY
