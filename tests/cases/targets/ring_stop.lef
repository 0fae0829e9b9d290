VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ring_stop
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 110.16 BY 110.16 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M3 ;
        RECT 55.008 110.123 55.026 110.16 ;
    END
  END clk
END ring_stop

END LIBRARY
