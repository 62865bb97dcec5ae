VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 30 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2.000 1.000 2.544 28.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  7.400 1.000 7.944 28.000 ;
      LAYER M6 ;
        RECT  0.000 4.000 20.000 4.288 ;
    END
  END VSS
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  10.000 0.000 10.100 29.000 ;
    END
  END a
END blk
END LIBRARY
