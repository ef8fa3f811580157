# ==============================================================================
# cwr_packer_bad_floorplan.def   Partition floorplan that breaks its targets
# ==============================================================================
# Die off the 2.304 um grid, SRAMs unmirrored on the south and west edges,
# codeword pin on the south edge, crossbar pin on the north edge, supply pin
# on M5. The floorplan check must reject it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cwr_packer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_table.u_ram fakeram_256x64 + FIXED ( 1080 1080 ) N ;
    - g_buf[0].u_buf.u_ram fakeram_256x64 + FIXED ( 18000 1080 ) N ;
    - g_buf[1].u_buf.u_ram fakeram_256x64 + FIXED ( 35000 1080 ) N ;
    - g_buf[2].u_buf.u_ram fakeram_256x64 + FIXED ( 52000 1080 ) FN ;
    - g_buf[3].u_buf.u_ram fakeram_256x64 + FIXED ( 69000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - cw_data[0] + NET cw_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 20012 0 ) N ;
    - xb_valid + NET xb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 30012 80000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 0 ) ( 60 78000 )
        + FIXED ( 90000 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( 0 -16 ) ( 98000 16 )
        + FIXED ( 1000 40208 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER ;
    - VSS + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - cw_data[0] ( PIN cw_data[0] ) ;
    - xb_valid ( PIN xb_valid ) ;
END NETS
END DESIGN
