# ==========================================================================
# utilization_low.def    bad floorplan, far below 48%
# ==========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 9180 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - u_nand1 NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - u_nor1 NOR2xp33_ASAP7_75t_SL + PLACED ( 3780 2160 ) N ;
    - u_inv3 INVx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_inv4 INVx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_inv5 INVx1_ASAP7_75t_L + PLACED ( 5940 2160 ) N ;
    - u_flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - u_tie TIELOx1_ASAP7_75t_L + PLACED ( 7020 2160 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_fill FILLER_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
END COMPONENTS
END DESIGN
