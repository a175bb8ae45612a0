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
NETS 95 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_cfg_port/address_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain0_0 ( u_cfg_port/address_q\[0\]$_DFF_P_ QN ) ( u_cfg_port/u_acknowledge_sync/meta_q$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_cfg_port/u_acknowledge_sync/meta_q$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_line_fifo/line_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[1] ( u_line_fifo/line_q\[1\]$_DFF_P_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_line_fifo/line_q\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[2] ( u_line_fifo/line_q\[2\]$_DFF_P_ QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_scheduler/slot_q\[3\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain3_0 ( u_scheduler/slot_q\[3\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[3\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain3_1 ( u_scheduler/slot_q\[3\]\[1\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[3\]\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain3_2 ( u_scheduler/slot_q\[3\]\[2\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[3\]\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain3_3 ( u_scheduler/slot_q\[3\]\[3\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[3\]\[4\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[3] ( u_scheduler/slot_q\[3\]\[4\]$_DFF_P_ QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_scheduler/slot_q\[4\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain4_open ( u_scheduler/slot_q\[4\]\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - chain4_other ( u_scheduler/slot_q\[4\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[4] ( u_scheduler/slot_q\[4\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_scheduler/slot_q\[5\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain5_0 ( u_scheduler/slot_q\[5\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[5\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[5] ( u_scheduler/slot_q\[5\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_scheduler/slot_q\[6\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain6_0 ( u_scheduler/slot_q\[6\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[6\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[6] ( u_scheduler/slot_q\[6\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_scheduler/slot_q\[7\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain7_0 ( u_scheduler/slot_q\[7\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[7\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[7] ( u_scheduler/slot_q\[7\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_scheduler/slot_q\[8\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain8_0 ( u_scheduler/slot_q\[8\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[8\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[8] ( u_scheduler/slot_q\[8\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_scheduler/slot_q\[9\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain9_0 ( u_scheduler/slot_q\[9\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[9\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[9] ( u_scheduler/slot_q\[9\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_scheduler/slot_q\[10\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain10_0 ( u_scheduler/slot_q\[10\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[10\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[10] ( u_scheduler/slot_q\[10\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_scheduler/slot_q\[11\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain11_0 ( u_scheduler/slot_q\[11\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[11\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[11] ( u_scheduler/slot_q\[11\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_scheduler/slot_q\[12\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain12_0 ( u_scheduler/slot_q\[12\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[12\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[12] ( u_scheduler/slot_q\[12\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_scheduler/slot_q\[13\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain13_0 ( u_scheduler/slot_q\[13\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[13\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[13] ( u_scheduler/slot_q\[13\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_scheduler/slot_q\[14\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain14_0 ( u_scheduler/slot_q\[14\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[14\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[14] ( u_scheduler/slot_q\[14\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_scheduler/slot_q\[15\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain15_0 ( u_scheduler/slot_q\[15\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[15\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[15] ( u_scheduler/slot_q\[15\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_scheduler/slot_q\[16\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain16_0 ( u_scheduler/slot_q\[16\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[16\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[16] ( u_scheduler/slot_q\[16\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_scheduler/slot_q\[17\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain17_0 ( u_scheduler/slot_q\[17\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[17\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[17] ( u_scheduler/slot_q\[17\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_scheduler/slot_q\[18\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain18_0 ( u_scheduler/slot_q\[18\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[18\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[18] ( u_scheduler/slot_q\[18\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_scheduler/slot_q\[19\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain19_0 ( u_scheduler/slot_q\[19\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[19\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[19] ( u_scheduler/slot_q\[19\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_scheduler/slot_q\[20\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain20_0 ( u_scheduler/slot_q\[20\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[20\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[20] ( u_scheduler/slot_q\[20\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_scheduler/slot_q\[21\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain21_0 ( u_scheduler/slot_q\[21\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[21\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[21] ( u_scheduler/slot_q\[21\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[21] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( u_scheduler/slot_q\[22\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain22_0 ( u_scheduler/slot_q\[22\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[22\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[22] ( u_scheduler/slot_q\[22\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[22] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( u_scheduler/slot_q\[23\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain23_0 ( u_scheduler/slot_q\[23\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[23\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[23] ( u_scheduler/slot_q\[23\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[23] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( u_scheduler/slot_q\[24\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain24_0 ( u_scheduler/slot_q\[24\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[24\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[24] ( u_scheduler/slot_q\[24\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[24] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( u_scheduler/slot_q\[25\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain25_0 ( u_scheduler/slot_q\[25\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[25\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[25] ( u_scheduler/slot_q\[25\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[25] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( u_scheduler/slot_q\[26\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain26_0 ( u_scheduler/slot_q\[26\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[26\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[26] ( u_scheduler/slot_q\[26\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[26] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( u_scheduler/slot_q\[27\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain27_0 ( u_scheduler/slot_q\[27\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[27\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[27] ( u_scheduler/slot_q\[27\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[27] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( u_scheduler/slot_q\[28\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain28_0 ( u_scheduler/slot_q\[28\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[28\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[28] ( u_scheduler/slot_q\[28\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[28] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( u_scheduler/slot_q\[29\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain29_0 ( u_scheduler/slot_q\[29\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[29\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[29] ( u_scheduler/slot_q\[29\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[29] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( u_scheduler/slot_q\[30\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain30_0 ( u_scheduler/slot_q\[30\]\[0\]$_DFF_P_ QN ) ( u_scheduler/slot_q\[30\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[30] ( u_scheduler/slot_q\[30\]\[1\]$_DFF_P_ QN ) ( PIN scan_out[30] ) + USE SIGNAL ;
END NETS
END DESIGN
