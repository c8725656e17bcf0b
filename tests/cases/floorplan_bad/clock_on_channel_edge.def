# check: pins
# expect: core_clk at x
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asi_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1471680 1474200 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 3050 BY 1 STEP 480 0 ;
ROW ROW_387 CoreSite 3840 1466640 FS DO 3050 BY 1 STEP 480 0 ;
COMPONENTS 19 ;
    - u_code0.g_256x64.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 3840 3780 ) FS ;
    - u_code1.g_256x64.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 3840 162560 ) W ;
    - u_store.g_64x64.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1403480 3780 ) E ;
    - u_lane0.acc\[0\]_reg sg13g2_sdfrbpq_1 + PLACED ( 600000 1000000 ) N ;
    - u_lane0.acc\[1\]_reg sg13g2_sdfrbpq_1 + PLACED ( 600000 1003780 ) N ;
    - u_lane1.acc\[0\]_reg sg13g2_sdfrbpq_1 + PLACED ( 620000 1000000 ) N ;
    - u_lane1.acc\[1\]_reg sg13g2_sdfrbpq_1 + PLACED ( 620000 1003780 ) N ;
    - u_lane2.acc\[0\]_reg sg13g2_sdfrbpq_1 + PLACED ( 640000 1000000 ) N ;
    - u_lane2.acc\[1\]_reg sg13g2_sdfrbpq_1 + PLACED ( 640000 1003780 ) N ;
    - u_lane3.acc\[0\]_reg sg13g2_sdfrbpq_1 + PLACED ( 660000 1000000 ) N ;
    - u_lane3.acc\[1\]_reg sg13g2_sdfrbpq_1 + PLACED ( 660000 1003780 ) N ;
    - u_lane4.acc\[0\]_reg sg13g2_sdfrbpq_1 + PLACED ( 680000 1000000 ) N ;
    - u_lane4.acc\[1\]_reg sg13g2_sdfrbpq_1 + PLACED ( 680000 1003780 ) N ;
    - u_lane5.acc\[0\]_reg sg13g2_sdfrbpq_1 + PLACED ( 700000 1000000 ) N ;
    - u_lane5.acc\[1\]_reg sg13g2_sdfrbpq_1 + PLACED ( 700000 1003780 ) N ;
    - u_lane6.acc\[0\]_reg sg13g2_sdfrbpq_1 + PLACED ( 720000 1000000 ) N ;
    - u_lane6.acc\[1\]_reg sg13g2_sdfrbpq_1 + PLACED ( 720000 1003780 ) N ;
    - u_lane7.acc\[0\]_reg sg13g2_sdfrbpq_1 + PLACED ( 740000 1000000 ) N ;
    - u_lane7.acc\[1\]_reg sg13g2_sdfrbpq_1 + PLACED ( 740000 1003780 ) N ;
END COMPONENTS
PINS 21 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 1471180 1374200 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1119760 1473700 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1123600 1473700 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1117840 1473700 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1125520 1473700 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1115920 1473700 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1127440 1473700 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1114000 1473700 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1129360 1473700 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1112080 1473700 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1131280 1473700 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1110160 1473700 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1133200 1473700 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1108240 1473700 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1135120 1473700 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1106320 1473700 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1137040 1473700 ) N ;
    - res_in_valid + NET res_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1448640 1473700 ) N ;
    - res_out_valid + NET res_out_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1450080 1473700 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -733000 ) ( 1100 733000 )
        + FIXED ( 20000 737100 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -733000 ) ( 1100 733000 )
        + FIXED ( 25000 737100 ) N ;
END PINS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 3840 3780 ) ( 808320 162560 ) ;
    - PLACEMENT RECT ( 3840 162560 ) ( 162620 967040 ) ;
    - PLACEMENT RECT ( 1363480 3780 ) ( 1467840 808260 ) ;
END BLOCKAGES
NETS 24 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane0.acc\[0\]_reg SCD ) + USE SIGNAL ;
    - chain0_0 ( u_lane0.acc\[0\]_reg Q ) ( u_lane0.acc\[1\]_reg SCD ) + USE SIGNAL ;
    - chain0_1 ( u_lane0.acc\[1\]_reg Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lane1.acc\[0\]_reg SCD ) + USE SIGNAL ;
    - chain1_0 ( u_lane1.acc\[0\]_reg Q ) ( u_lane1.acc\[1\]_reg SCD ) + USE SIGNAL ;
    - chain1_1 ( u_lane1.acc\[1\]_reg Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_lane2.acc\[0\]_reg SCD ) + USE SIGNAL ;
    - chain2_0 ( u_lane2.acc\[0\]_reg Q ) ( u_lane2.acc\[1\]_reg SCD ) + USE SIGNAL ;
    - chain2_1 ( u_lane2.acc\[1\]_reg Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_lane3.acc\[0\]_reg SCD ) + USE SIGNAL ;
    - chain3_0 ( u_lane3.acc\[0\]_reg Q ) ( u_lane3.acc\[1\]_reg SCD ) + USE SIGNAL ;
    - chain3_1 ( u_lane3.acc\[1\]_reg Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_lane4.acc\[0\]_reg SCD ) + USE SIGNAL ;
    - chain4_0 ( u_lane4.acc\[0\]_reg Q ) ( u_lane4.acc\[1\]_reg SCD ) + USE SIGNAL ;
    - chain4_1 ( u_lane4.acc\[1\]_reg Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_lane5.acc\[0\]_reg SCD ) + USE SIGNAL ;
    - chain5_0 ( u_lane5.acc\[0\]_reg Q ) ( u_lane5.acc\[1\]_reg SCD ) + USE SIGNAL ;
    - chain5_1 ( u_lane5.acc\[1\]_reg Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_lane6.acc\[0\]_reg SCD ) + USE SIGNAL ;
    - chain6_0 ( u_lane6.acc\[0\]_reg Q ) ( u_lane6.acc\[1\]_reg SCD ) + USE SIGNAL ;
    - chain6_1 ( u_lane6.acc\[1\]_reg Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_lane7.acc\[0\]_reg SCD ) + USE SIGNAL ;
    - chain7_0 ( u_lane7.acc\[0\]_reg Q ) ( u_lane7.acc\[1\]_reg SCD ) + USE SIGNAL ;
    - chain7_1 ( u_lane7.acc\[1\]_reg Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
