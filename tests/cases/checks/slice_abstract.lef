VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MACRO arn_slice
  FOREIGN arn_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 218.16 BY 117.18 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 108.864 117.108 108.888 117.18 ;
    END
  END clk
END arn_slice
END LIBRARY
