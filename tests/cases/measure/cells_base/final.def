VERSION 5.8 ;
DESIGN diorite_mld ;
COMPONENTS 6 ;
    - u_tone_bank0.u_macro fakeram_256x128 + FIXED ( 0 0 ) N ;
    - u_tone_bank0.test_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tone_bank0._101_ AO21x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - clkbuf_0_core_clk BUFx12f_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_lane\[0\].u_unit._5_ NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _77_ BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
