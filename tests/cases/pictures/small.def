VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN diorite_mld ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_llh_bank0.u_macro fakeram_256x64 + FIXED ( 30000 6000 ) FS ;
    - u_whiten._101_ INVx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_lane\[0\].u_unit._102_ AO32x1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - u_lane_input._103_ SDFHx1_ASAP7_75t_R + PLACED ( 12960 2430 ) FS ;
    - u_tree._104_ FAx1_ASAP7_75t_R + PLACED ( 17280 2160 ) N ;
    - u_posterior._105_ NAND2x1_ASAP7_75t_R + PLACED ( 21600 2700 ) N ;
    - u_combiner.tag_count\[8\]$_DFF_P__8522 TIELOx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 25920 2430 ) FS ;
    - u_regs._106_ OR2x2_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - _107_ AND2x2_ASAP7_75t_R + PLACED ( 8640 2700 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12960 2700 ) N ;
    - clkbuf_0_core_clk BUFx12f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 17280 2430 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - re_valid + NET re_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - llr_valid + NET llr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 20000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
END PINS
END DESIGN
