# the base placement without flops 56 to 63: 53.6% utilization, within the band
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asi_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 105600 83160 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 45360 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 49140 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 52920 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 56700 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 60480 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 64260 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 68040 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 71820 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 75600 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 84 ;
    - flop_0 sg13g2_sdfrbpq_2 + PLACED ( 4800 3780 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 21600 3780 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 38400 3780 ) N ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 55200 3780 ) N ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 72000 3780 ) N ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) N ;
    - flop_6 sg13g2_sdfrbpq_1 + PLACED ( 21600 7560 ) N ;
    - flop_7 sg13g2_sdfrbpq_1 + PLACED ( 38400 7560 ) N ;
    - flop_8 sg13g2_sdfrbpq_1 + PLACED ( 55200 7560 ) N ;
    - flop_9 sg13g2_sdfrbpq_1 + PLACED ( 72000 7560 ) N ;
    - flop_10 sg13g2_sdfrbpq_1 + PLACED ( 4800 11340 ) N ;
    - flop_11 sg13g2_sdfrbpq_1 + PLACED ( 21600 11340 ) N ;
    - flop_12 sg13g2_sdfrbpq_1 + PLACED ( 38400 11340 ) N ;
    - flop_13 sg13g2_sdfrbpq_1 + PLACED ( 55200 11340 ) N ;
    - flop_14 sg13g2_sdfrbpq_1 + PLACED ( 72000 11340 ) N ;
    - flop_15 sg13g2_sdfrbpq_1 + PLACED ( 4800 15120 ) N ;
    - flop_16 sg13g2_sdfrbpq_1 + PLACED ( 21600 15120 ) N ;
    - flop_17 sg13g2_sdfrbpq_1 + PLACED ( 38400 15120 ) N ;
    - flop_18 sg13g2_sdfrbpq_1 + PLACED ( 55200 15120 ) N ;
    - flop_19 sg13g2_sdfrbpq_1 + PLACED ( 72000 15120 ) N ;
    - flop_20 sg13g2_sdfrbpq_1 + PLACED ( 4800 18900 ) N ;
    - flop_21 sg13g2_sdfrbpq_1 + PLACED ( 21600 18900 ) N ;
    - flop_22 sg13g2_sdfrbpq_1 + PLACED ( 38400 18900 ) N ;
    - flop_23 sg13g2_sdfrbpq_1 + PLACED ( 55200 18900 ) N ;
    - flop_24 sg13g2_sdfrbpq_1 + PLACED ( 72000 18900 ) N ;
    - flop_25 sg13g2_sdfrbpq_1 + PLACED ( 4800 22680 ) N ;
    - flop_26 sg13g2_sdfrbpq_1 + PLACED ( 21600 22680 ) N ;
    - flop_27 sg13g2_sdfrbpq_1 + PLACED ( 38400 22680 ) N ;
    - flop_28 sg13g2_sdfrbpq_1 + PLACED ( 55200 22680 ) N ;
    - flop_29 sg13g2_sdfrbpq_1 + PLACED ( 72000 22680 ) N ;
    - flop_30 sg13g2_sdfrbpq_1 + PLACED ( 4800 26460 ) N ;
    - flop_31 sg13g2_sdfrbpq_1 + PLACED ( 21600 26460 ) N ;
    - flop_32 sg13g2_sdfrbpq_1 + PLACED ( 38400 26460 ) N ;
    - flop_33 sg13g2_sdfrbpq_1 + PLACED ( 55200 26460 ) N ;
    - flop_34 sg13g2_sdfrbpq_1 + PLACED ( 72000 26460 ) N ;
    - flop_35 sg13g2_sdfrbpq_1 + PLACED ( 4800 30240 ) N ;
    - flop_36 sg13g2_sdfrbpq_1 + PLACED ( 21600 30240 ) N ;
    - flop_37 sg13g2_sdfrbpq_1 + PLACED ( 38400 30240 ) N ;
    - flop_38 sg13g2_sdfrbpq_1 + PLACED ( 55200 30240 ) N ;
    - flop_39 sg13g2_sdfrbpq_1 + PLACED ( 72000 30240 ) N ;
    - flop_40 sg13g2_sdfrbpq_1 + PLACED ( 4800 34020 ) N ;
    - flop_41 sg13g2_sdfrbpq_1 + PLACED ( 21600 34020 ) N ;
    - flop_42 sg13g2_sdfrbpq_1 + PLACED ( 38400 34020 ) N ;
    - flop_43 sg13g2_sdfrbpq_1 + PLACED ( 55200 34020 ) N ;
    - flop_44 sg13g2_sdfrbpq_1 + PLACED ( 72000 34020 ) N ;
    - flop_45 sg13g2_sdfrbpq_1 + PLACED ( 4800 37800 ) N ;
    - flop_46 sg13g2_sdfrbpq_1 + PLACED ( 21600 37800 ) N ;
    - flop_47 sg13g2_sdfrbpq_1 + PLACED ( 38400 37800 ) N ;
    - flop_48 sg13g2_sdfrbpq_1 + PLACED ( 55200 37800 ) N ;
    - flop_49 sg13g2_sdfrbpq_1 + PLACED ( 72000 37800 ) N ;
    - flop_50 sg13g2_sdfrbpq_1 + PLACED ( 4800 41580 ) N ;
    - flop_51 sg13g2_sdfrbpq_1 + PLACED ( 21600 41580 ) N ;
    - flop_52 sg13g2_sdfrbpq_1 + PLACED ( 38400 41580 ) N ;
    - flop_53 sg13g2_sdfrbpq_1 + PLACED ( 55200 41580 ) N ;
    - flop_54 sg13g2_sdfrbpq_1 + PLACED ( 72000 41580 ) N ;
    - flop_55 sg13g2_sdfrbpq_1 + PLACED ( 4800 45360 ) N ;
    - tie_net_tie1 sg13g2_tiehi + PLACED ( 4800 64260 ) N ;
    - tie_net_tie2 sg13g2_tielo + PLACED ( 7200 64260 ) N ;
    - fanout1 sg13g2_buf_2 + PLACED ( 9600 64260 ) N ;
    - fanout2 sg13g2_buf_2 + PLACED ( 12480 64260 ) N ;
    - input1 sg13g2_buf_2 + PLACED ( 15360 64260 ) N ;
    - wire1 sg13g2_buf_8 + PLACED ( 18240 64260 ) N ;
    - fanout3 sg13g2_buf_2 + PLACED ( 24960 64260 ) N ;
    - rebuffer1 sg13g2_buf_2 + PLACED ( 27840 64260 ) N ;
    - clkbuf_0_core_clk sg13g2_buf_16 + PLACED ( 30720 64260 ) N ;
    - clkbuf_1_0__f_core_clk sg13g2_buf_8 + PLACED ( 43200 64260 ) N ;
    - clkbuf_1_0__f_core_clk_split1 sg13g2_buf_8 + PLACED ( 49920 64260 ) N ;
    - clkload0 sg13g2_inv_1 + PLACED ( 56640 64260 ) N ;
    - clkbal_0 sg13g2_buf_2 + PLACED ( 58560 64260 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 61440 64260 ) N ;
    - spare_buffer sg13g2_buf_2 + PLACED ( 63360 64260 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 66240 64260 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 4800 68040 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 9600 68040 ) FS ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 14400 68040 ) FS ;
    - hold4 sg13g2_dlygate4sd3_1 + PLACED ( 19200 68040 ) FS ;
    - hold5 sg13g2_dlygate4sd3_1 + PLACED ( 24000 68040 ) FS ;
    - hold6 sg13g2_dlygate4sd3_1 + PLACED ( 28800 68040 ) FS ;
    - hold7 sg13g2_dlygate4sd3_1 + PLACED ( 33600 68040 ) FS ;
    - hold8 sg13g2_dlygate4sd3_1 + PLACED ( 38400 68040 ) FS ;
END COMPONENTS
PINS 1 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - scan_en ( PIN scan_en ) ( fanout1 A ) ;
    - scan_en_1 ( fanout1 X ) ( fanout2 A ) ( flop_0 SCE ) ;
    - scan_en_2 ( fanout2 X ) ( flop_1 SCE ) ;
END NETS
END DESIGN
