VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO garmisch_frm
  FOREIGN garmisch_frm 0 0 ;
  CLASS BLOCK ;
  SIZE 171.072 BY 137.7 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 22.704 0.24 22.728 ;
    END
  END apb_paddr[0]
  PIN tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  170.832 66.688 171.072 66.72 ;
    END
  END tx_data[0]
  PIN clk_tx
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  170.832 12.000 171.072 12.024 ;
    END
  END clk_tx
  OBS
    LAYER M1 ;
     RECT  0 0 171.072 137.7 ;
    LAYER M2 ;
     RECT  0 0 171.072 137.7 ;
    LAYER M3 ;
     RECT  0 0 171.072 137.7 ;
    LAYER M4 ;
     RECT  0 0 171.072 137.7 ;
    LAYER M5 ;
     RECT  0 0 171.072 137.7 ;
    LAYER M6 ;
     RECT  0 0 171.072 137.7 ;
  END
END garmisch_frm

END LIBRARY
