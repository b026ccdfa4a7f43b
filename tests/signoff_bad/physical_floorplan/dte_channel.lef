VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO dte_channel
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN rd_dq[0]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 1.988 19.9 2.012 20 ;
    END
  END rd_dq[0]
END dte_channel
END LIBRARY
