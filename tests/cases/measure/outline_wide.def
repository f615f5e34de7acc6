VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN diorite_mld ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 304320 202230 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 199800 FS DO 5555 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_tone_bank0.u_macro fakeram_256x128 + FIXED ( 20000 150000 ) R180 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - FILLER_0_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 2160 ) N ;
END COMPONENTS
END DESIGN
