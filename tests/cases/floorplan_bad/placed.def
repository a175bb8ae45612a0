# ============================================================================
# placed.def    Placed layout that misses each floorplan target
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN celestine_tre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 302400 153360 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 5520 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 130000 100000 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 20000 150930 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_frame_buffer/gen_bank\[0\].gen_slice\[0\].u_ram/u_macro fakeram_256x128 + FIXED ( 134080 67200 ) FN ;
    - u_frame_buffer/gen_bank\[0\].gen_slice\[1\].u_ram/u_macro fakeram_256x128 + FIXED ( 175620 67200 ) FN ;
    - u_frame_buffer/gen_bank\[0\].gen_slice\[2\].u_ram/u_macro fakeram_256x128 + FIXED ( 217160 67200 ) FN ;
    - u_frame_buffer/gen_bank\[0\].gen_slice\[3\].u_ram/u_macro fakeram_256x128 + FIXED ( 258700 67200 ) FN ;
    - u_frame_buffer/gen_bank\[1\].gen_slice\[0\].u_ram/u_macro fakeram_256x128 + FIXED ( 158900 67200 ) N ;
    - u_frame_buffer/gen_bank\[1\].gen_slice\[1\].u_ram/u_macro fakeram_256x128 + FIXED ( 200440 67200 ) N ;
    - u_frame_buffer/gen_bank\[1\].gen_slice\[2\].u_ram/u_macro fakeram_256x128 + FIXED ( 241980 67200 ) N ;
    - u_frame_buffer/gen_bank\[1\].gen_slice\[3\].u_ram/u_macro fakeram_256x128 + FIXED ( 283520 67200 ) E ;
    - u_line_fifo/gen_ram\[0\].u_ram/u_macro fakeregfile_64x64 + FIXED ( 159290 12960 ) FN ;
    - u_line_fifo/gen_ram\[1\].u_ram/u_macro fakeregfile_64x64 + FIXED ( 175750 12960 ) N ;
    - u_line_fifo/gen_ram\[2\].u_ram/u_macro fakeregfile_64x64 + FIXED ( 184110 12960 ) FN ;
    - u_line_fifo/gen_ram\[3\].u_ram/u_macro fakeregfile_64x64 + FIXED ( 200570 12960 ) N ;
    - u_line_fifo/gen_ram\[4\].u_ram/u_macro fakeregfile_64x64 + FIXED ( 208930 12960 ) FN ;
    - u_line_fifo/gen_ram\[5\].u_ram/u_macro fakeregfile_64x64 + FIXED ( 225390 12960 ) N ;
    - u_line_fifo/gen_ram\[6\].u_ram/u_macro fakeregfile_64x64 + FIXED ( 233750 12960 ) FN ;
    - u_line_fifo/gen_ram\[7\].u_ram/u_macro fakeregfile_64x64 + FIXED ( 250210 12960 ) N ;
    - u_line_fifo/gen_ram\[8\].u_ram/u_macro fakeregfile_64x64 + FIXED ( 259000 12960 ) N ;
    - u_store/u_ram_high/u_macro fakeram_256x64 + FIXED ( 2160 109200 ) FN ;
    - u_store/u_ram_low/u_macro fakeram_256x64 + FIXED ( 2160 67210 ) FN ;
    - u_regs/read_data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 3000 ) N ;
END COMPONENTS
PINS 4 ;
    - cfg_we + NET cfg_we + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 302388 20000 ) N ;
    - frm_data[0] + NET frm_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + PLACED ( 135000 153320 ) N ;
    - line_data[0] + NET line_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 160000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -74520 ) ( 800 74520 )
        + FIXED ( 7560 76680 ) N ;
END PINS
END DESIGN
