VERSION 5.8 ;
MACRO meq
  CLASS BLOCK ;
  SIZE 244.944 BY 124.74 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.992 124.656 65.016 124.74 ;
    END
  END ahb_haddr[0]
  PIN sym_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  244.86 60.168 244.944 60.192 ;
    END
  END sym_valid
END meq
END LIBRARY
