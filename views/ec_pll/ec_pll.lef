# ============================================================
# ec_pll.lef   Abstract of the PLL black box
# ============================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ec_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN ec_pll 0 0 ;
  SIZE 50.000 BY 40.000 ;
  SYMMETRY X Y ;

  # Signal pins on M7 tracks (x = 0.016 + 0.064 k from the origin)

  PIN REF_CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT 24.960 0.000 24.992 0.384 ;
    END
  END REF_CLK

  PIN RESET
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 27.008 0.000 27.040 0.384 ;
    END
  END RESET

  PIN TRIM[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 28.032 0.000 28.064 0.384 ;
    END
  END TRIM[0]

  PIN TRIM[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 29.056 0.000 29.088 0.384 ;
    END
  END TRIM[1]

  PIN TRIM[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 30.080 0.000 30.112 0.384 ;
    END
  END TRIM[2]

  PIN TRIM[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 31.104 0.000 31.136 0.384 ;
    END
  END TRIM[3]

  PIN TRIM[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 32.128 0.000 32.160 0.384 ;
    END
  END TRIM[4]

  PIN TRIM[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 33.152 0.000 33.184 0.384 ;
    END
  END TRIM[5]

  PIN TRIM[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 34.176 0.000 34.208 0.384 ;
    END
  END TRIM[6]

  PIN TRIM[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 35.200 0.000 35.232 0.384 ;
    END
  END TRIM[7]

  PIN CLK_OUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT 24.960 39.616 24.992 40.000 ;
    END
  END CLK_OUT

  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 22.912 39.616 22.944 40.000 ;
    END
  END LOCK

  # Supply stripes on M8 tracks (y = 0.036 + 0.08 k from the origin)

  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.000 1.716 49.000 3.316 ;
        RECT 1.000 11.796 49.000 13.396 ;
        RECT 1.000 21.876 49.000 23.476 ;
        RECT 1.000 31.956 49.000 33.556 ;
    END
  END VDD_PLL

  PIN VSS_PLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.000 6.756 49.000 8.356 ;
        RECT 1.000 16.836 49.000 18.436 ;
        RECT 1.000 26.916 49.000 28.516 ;
        RECT 1.000 36.996 49.000 38.596 ;
    END
  END VSS_PLL

  # M7 stays open over the body for the spine buses that cross the PLL

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 50.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 50.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 50.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 50.000 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 50.000 40.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 50.000 40.000 ;
  END
END ec_pll

END LIBRARY
