VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lrf_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 7.56 BY 2.7 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.7 0 3.72 0.1 ;
    END
  END clk
END lrf_tile

END LIBRARY
