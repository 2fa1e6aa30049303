# Abstract of abstract_case.def that must fail: wrong height, in_b renamed, out_a on the west edge, clk on Metal3, TopMetal1 open
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  FOREIGN abstract_case 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 163.78 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 75 200 85 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2132 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  59.9 0 60.1 0.72 ;
    END
  END clk
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 39.9 0.72 40.1 ;
    END
  END in_a
  PIN in_c
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 59.9 0.72 60.1 ;
    END
  END in_c
  PIN out_a
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 39.9 0.72 40.1 ;
    END
  END out_a
  OBS
    LAYER Metal1 ;
     RECT  0 0 200 160 ;
    LAYER Metal2 ;
     RECT  0 0 200 160 ;
    LAYER Metal3 ;
     RECT  0 0 200 160 ;
    LAYER Metal4 ;
     RECT  0 0 200 160 ;
    LAYER Metal5 ;
     RECT  0 0 200 160 ;
    LAYER TopMetal2 ;
     RECT  0 0 200 160 ;
  END
END abstract_case
END LIBRARY
