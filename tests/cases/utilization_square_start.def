# The square core before an ECO that added a flip-flop and a gate, for the utilization check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN square_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 9720 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 3996 2430 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 2160 2700 ) FS ;
    - u_tap0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2970 ) N ;
    - u_fill0 FILLER_ASAP7_75t_R + PLACED ( 2376 2970 ) N ;
    - u_fill1 DECAPx10_ASAP7_75t_R + PLACED ( 2160 3240 ) FS ;
END COMPONENTS
END DESIGN
