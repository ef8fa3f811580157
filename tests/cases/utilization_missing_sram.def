# ==============================================================================
# utilization_missing_sram.def   Partition with one SRAM missing
# ==============================================================================
# The partition's outline, its first and last rows, four of its five SRAMs
# and a few cells. The utilization report must reject it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cwr_packer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122112 105984 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2221 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 1080 104490 FS DO 2221 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_table.u_table_ram.u_ram fakeram_256x64 + FIXED ( 9126 62736 ) N ;
    - u_buf.g_group[0].u_buffer_ram.u_ram fakeram_256x64 + FIXED ( 29808 62736 ) FN ;
    - u_buf.g_group[1].u_buffer_ram.u_ram fakeram_256x64 + FIXED ( 54540 62736 ) N ;
    - u_buf.g_group[2].u_buffer_ram.u_ram fakeram_256x64 + FIXED ( 75222 62736 ) FN ;
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 52110 47520 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 52110 47790 ) FS ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 17172 56430 ) FS ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
