VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 12 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.1 1.1 ;
    END
  END clk
END ram

MACRO inv
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.162 BY 0.27 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.05 0.05 0.07 0.2 ;
    END
  END A
END inv

MACRO inv2
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.216 BY 0.27 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.05 0.05 0.07 0.2 ;
    END
  END A
END inv2

END LIBRARY
