VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tunny_aead
  FOREIGN tunny_aead 0 0 ;
  CLASS BLOCK ;
  SIZE 261.468 BY 188.46 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  131.712 0 131.736 0.084 ;
    END
  END clk
  PIN cpl_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.348 37.344 261.468 37.368 ;
    END
  END cpl_valid
  PIN hdr_ready
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.424 0.084 11.448 ;
    END
  END hdr_ready
  PIN hdr_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.616 0.084 11.64 ;
    END
  END hdr_last
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  254.83 1.071 256.33 186.309 ;
        RECT  249.83 1.071 251.33 186.309 ;
        RECT  244.83 1.071 246.33 185.309 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 261.468 187.38 ;
  END
END tunny_aead
END LIBRARY
