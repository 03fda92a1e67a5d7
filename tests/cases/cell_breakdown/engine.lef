VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kwle_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.32 BY 4.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END dout
END kwle_engine

END LIBRARY
