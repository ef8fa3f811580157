# ==============================================================================
# layer_report_clock_layer.def  Partition clock trunk off its layers
# ==============================================================================
# The net between the two clock buffers is above the leaf level and runs
# 17.7 um on M4, where the partition's clock layers are M5 and M6. Padding and
# reserved tracks are clean, so only the clock layer count must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cwr_packer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 1080 ) N ;
    - clkbuf_1_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 19980 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 22680 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 2316 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 2316 0 ) ( * 1215 ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_clk A ) + USE CLOCK
      + ROUTED M4 ( 2400 1215 ) ( 20100 * ) ;
    - clk_leaf ( clkbuf_1_clk Y ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M2 ( 20200 1215 ) ( 22800 * ) ;
END NETS
END DESIGN
