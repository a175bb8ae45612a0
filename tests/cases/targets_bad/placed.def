# ============================================================================
# placed.def    Layout that misses the cell mix and outline targets
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN celestine_tre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 14040 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 320 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
- u_regs/_101_ INVx1_ASAP7_75t_SL + PLACED ( 3024 2160 ) N ;
- u_regs/_102_ INVx1_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
- u_regs/_103_ NAND2xp5_ASAP7_75t_SL + PLACED ( 3456 2160 ) N ;
- u_regs/_104_ NAND2xp5_ASAP7_75t_R + PLACED ( 3672 2160 ) N ;
- u_regs/_105_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3024 2430 ) FS ;
- u_regs/_106_ BUFx2_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
- hold12 BUFx2_ASAP7_75t_R + PLACED ( 3024 2700 ) N ;
- u_regs/hold13 BUFx2_ASAP7_75t_R + PLACED ( 3456 2700 ) N ;
- rebuffer4 HB1xp67_ASAP7_75t_R + PLACED ( 3888 2700 ) N ;
- FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
END COMPONENTS
END DESIGN
