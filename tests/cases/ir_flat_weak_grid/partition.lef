VERSION 5.8 ;
MACRO cwr_packer
  CLASS BLOCK ;
  SIZE 22.16 BY 12 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 2.560 21.08 2.592 ;
    END
    PORT
      LAYER M6 ;
        RECT  1.08 4.864 21.08 4.896 ;
    END
    PORT
      LAYER M6 ;
        RECT  1.08 7.168 21.08 7.200 ;
    END
    PORT
      LAYER M6 ;
        RECT  1.08 9.472 21.08 9.504 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 2.688 21.08 2.720 ;
    END
    PORT
      LAYER M6 ;
        RECT  1.08 4.992 21.08 5.024 ;
    END
    PORT
      LAYER M6 ;
        RECT  1.08 7.296 21.08 7.328 ;
    END
    PORT
      LAYER M6 ;
        RECT  1.08 9.600 21.08 9.632 ;
    END
  END VSS
END cwr_packer
END LIBRARY
