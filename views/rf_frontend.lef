# ---------------------------------------------------------------------------
# rf_frontend.lef   front-end macro abstract
# ---------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rf_frontend
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN rf_frontend 0 0 ;
  SIZE 150.000 BY 110.000 ;
  SYMMETRY X Y ;

  # interface pins, M4, north end of the east edge
  PIN sample_strobe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.000 104.388 150.000 104.412 ;
    END
  END sample_strobe
  PIN sample_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.000 103.188 150.000 103.212 ;
    END
  END sample_i[1]
  PIN sample_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.000 101.988 150.000 102.012 ;
    END
  END sample_i[0]
  PIN sample_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.000 100.788 150.000 100.812 ;
    END
  END sample_q[1]
  PIN sample_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.000 99.588 150.000 99.612 ;
    END
  END sample_q[0]
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 149.000 97.188 150.000 97.212 ;
    END
  END clk_out
  PIN gain[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.000 94.788 150.000 94.812 ;
    END
  END gain[5]
  PIN gain[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.000 93.588 150.000 93.612 ;
    END
  END gain[4]
  PIN gain[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.000 92.388 150.000 92.412 ;
    END
  END gain[3]
  PIN gain[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.000 91.188 150.000 91.212 ;
    END
  END gain[2]
  PIN gain[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.000 89.988 150.000 90.012 ;
    END
  END gain[1]
  PIN gain[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.000 88.788 150.000 88.812 ;
    END
  END gain[0]

  # analog supply, M9 under the four dedicated bumps (16 um pads)
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 87.000 7.000 103.000 23.000 ;
        RECT 47.000 47.000 63.000 63.000 ;
    END
  END AVDD
  PIN AVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 47.000 7.000 63.000 23.000 ;
        RECT 87.000 47.000 103.000 63.000 ;
    END
  END AVSS

  # M4 stays open only in a corridor to each pin
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 150.000 110.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 150.000 110.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 150.000 110.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 148.800 110.000 ;
      RECT 148.800 0.000 150.000 88.716 ;
      RECT 148.800 88.884 150.000 89.916 ;
      RECT 148.800 90.084 150.000 91.116 ;
      RECT 148.800 91.284 150.000 92.316 ;
      RECT 148.800 92.484 150.000 93.516 ;
      RECT 148.800 93.684 150.000 94.716 ;
      RECT 148.800 94.884 150.000 97.116 ;
      RECT 148.800 97.284 150.000 99.516 ;
      RECT 148.800 99.684 150.000 100.716 ;
      RECT 148.800 100.884 150.000 101.916 ;
      RECT 148.800 102.084 150.000 103.116 ;
      RECT 148.800 103.284 150.000 104.316 ;
      RECT 148.800 104.484 150.000 110.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 150.000 110.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 150.000 110.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 150.000 110.000 ;
  END
END rf_frontend

END LIBRARY
