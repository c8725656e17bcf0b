# check: channels
# partitions of 100 um with 40 um channels, a buffer, an inverter, a delay cell and fill in the channels, a flop in the spine
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asi_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 260000 ) ;
ROW ROW_0 CoreSite 110400 113400 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 110400 117180 FS DO 80 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_corr_sw asi_corr + FIXED ( 10000 10000 ) N ;
    - u_corr_se asi_corr + FIXED ( 150000 10000 ) FN ;
    - u_corr_nw asi_corr + FIXED ( 10000 150000 ) FS ;
    - u_corr_ne asi_corr + FIXED ( 150000 150000 ) S ;
    - htree_port sg13g2_buf_16 + PLACED ( 124320 241920 ) N ;
    - fanout1 sg13g2_buf_2 + PLACED ( 128160 60480 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 120480 64260 ) N ;
    - u_ring_hub.ring_inverter sg13g2_inv_1 + PLACED ( 130080 200340 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 125280 30240 ) N ;
    - u_reset_ctrl.u_ring_reset.stage_0 sg13g2_sdfrbpq_1 + PLACED ( 120480 117180 ) FS ;
END COMPONENTS
END DESIGN
