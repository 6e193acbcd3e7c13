VERSION 5.8 ;
MACRO mtd_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 10 0.5 10.5 ;
    END
  END clk
END mtd_top
END LIBRARY
