VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2054880 1039500 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4239 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1024380 FS DO 4239 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_sum0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 290400 909380 ) FS ;
    - u_sum1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1167360 909380 ) N ;
    - u_raw0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 114240 480060 ) N ;
    - u_raw1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 635040 480060 ) N ;
    - u_pilot.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1155840 480060 ) N ;
    - u_dly0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1104480 11340 ) FS ;
    - u_dly1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 165120 11340 ) FS ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 300000 200000 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 400000 460000 ) N ;
    - spare_0_0_nand2_1 sg13g2_nand2_1 + PLACED ( 50400 49140 ) N ;
    - spare_0_0_tie0 sg13g2_tielo + FIXED ( 52320 49140 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1800000 1039140 ) N ;
    - smp_i[0] + NET smp_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2054520 500000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1950000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1951000 360 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 114240 440060 ) ( 530880 480060 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 2044800 15120 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 23680 0 ) ( 23680 1039500 ) ;
END SPECIALNETS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - chain_0 ( flop_a Q ) ( flop_b D ) + USE SIGNAL ;
    - low_0 ( spare_0_0_tie0 L_LO ) ( spare_0_0_nand2_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
