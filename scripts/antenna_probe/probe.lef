# A macro whose input pins differ only in their antenna statements: A has
# 1,000 um2 of partial metal side area on met3 behind it, B has none, and Z
# has its gate area on met4 only. Y is an output with diffusion on met4.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO probe_macro
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.126 ;
    ANTENNAPARTIALMETALSIDEAREA 1000 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT 0 9 1 10 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.126 ;
    PORT
      LAYER met3 ;
        RECT 0 5 1 6 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.0 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT 0 1 1 2 ;
    END
  END Y
  PIN Z
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.126 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT 0 13 1 14 ;
    END
  END Z
END probe_macro
END LIBRARY
