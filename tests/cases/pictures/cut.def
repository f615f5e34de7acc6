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
