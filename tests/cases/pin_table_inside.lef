VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tunny_aead
  FOREIGN tunny_aead 0 0 ;
  CLASS BLOCK ;
  SIZE 261.09 BY 187.11 ;
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  120.0 11.52 120.084 11.544 ;
    END
  END hdr_valid
  PIN hdr_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.424 0.084 11.448 ;
    END
  END hdr_ready
END tunny_aead
END LIBRARY
