# ==============================================================================
# layer_report_bad.def     Partition layout that breaks the layer rules
# ==============================================================================
# A scan flop abuts a four-input gate, a signal wire runs on the reserved M6
# track at y = 2.256 um and a supply strap on the reserved M7 track at
# x = 2.256 um. The layer report must find two unpadded cells and two shapes,
# and its clock trunk on M5 is on a clock layer.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cwr_packer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 144 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_gate AND4x1_ASAP7_75t_R + PLACED ( 3510 1080 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 5532 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M7 32 + SHAPE STRIPE ( 2256 0 ) ( * 5000 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M7 32 + SHAPE STRIPE ( 2384 0 ) ( * 5000 )
      + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 5532 0 ) ( * 1215 ) ;
    - clk_leaf ( clkbuf_0_clk Y ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M2 ( 2300 1215 ) ( 5600 * ) ;
    - scan_data ( u_flop QN ) ( u_gate A )
      + ROUTED M6 ( 3000 2256 ) ( 4000 * ) ;
END NETS
END DESIGN
