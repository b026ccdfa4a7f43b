# strobe_out left out
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dte_strobe_trim
  CLASS BLOCK ;
  FOREIGN dte_strobe_trim 0 0 ;
  ORIGIN 0 0 ;
  SIZE 4.320 BY 4.320 ;
  SYMMETRY X Y ;
  PIN code[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.672 0.096 0.696 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.960 0.096 0.984 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.248 0.096 1.272 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.536 0.096 1.560 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.824 0.096 1.848 ;
    END
  END code[4]
  PIN strobe_in
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
      RECT 0.000 2.400 0.096 2.424 ;
    END
  END strobe_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
      RECT 0.816 0.000 0.936 4.320 ;
      RECT 2.928 0.000 3.048 4.320 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
      RECT 1.200 0.000 1.320 4.320 ;
      RECT 3.312 0.000 3.432 4.320 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 4.320 4.320 ;
    LAYER M2 ;
      RECT 0.000 0.000 4.320 4.320 ;
    LAYER M3 ;
      RECT 0.000 0.000 4.320 4.320 ;
    LAYER M4 ;
      RECT 0.120 0.000 4.200 4.320 ;
    LAYER M5 ;
      RECT 0.000 0.000 0.744 4.320 ;
      RECT 1.008 0.000 1.128 4.320 ;
      RECT 1.392 0.000 2.856 4.320 ;
      RECT 3.120 0.000 3.240 4.320 ;
      RECT 3.504 0.000 4.320 4.320 ;
  END
END dte_strobe_trim

END LIBRARY
