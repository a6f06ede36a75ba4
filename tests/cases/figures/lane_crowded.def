VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfft_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16200 6480 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 36 ;
    - u_window.u_table.u_macro fakeram7_64x28 + FIXED ( 0 0 ) N ;
    - wide_gate_0 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 6210 ) FS ;
    - wide_gate_1 ICGx8DC_ASAP7_75t_SL + PLACED ( 2592 6210 ) FS ;
    - wide_gate_2 ICGx8DC_ASAP7_75t_SL + PLACED ( 5184 6210 ) FS ;
    - wide_gate_3 ICGx8DC_ASAP7_75t_SL + PLACED ( 7776 6210 ) FS ;
    - wide_gate_4 ICGx8DC_ASAP7_75t_SL + PLACED ( 10368 6210 ) FS ;
    - wide_gate_5 ICGx8DC_ASAP7_75t_SL + PLACED ( 12960 6210 ) FS ;
    - pipe_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 0 ) N ;
    - pipe_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 270 ) FS ;
    - pipe_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 540 ) N ;
    - pipe_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 810 ) FS ;
    - pipe_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 1080 ) N ;
    - pipe_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 1350 ) FS ;
    - pipe_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 1620 ) N ;
    - pipe_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 1890 ) FS ;
    - pipe_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 2160 ) N ;
    - pipe_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 2430 ) FS ;
    - pipe_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 2700 ) N ;
    - pipe_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 2970 ) FS ;
    - pipe_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 3240 ) N ;
    - pipe_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 3510 ) FS ;
    - pipe_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 3780 ) N ;
    - pipe_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 4050 ) FS ;
    - pipe_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 4320 ) N ;
    - pipe_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 4590 ) FS ;
    - pipe_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 4860 ) N ;
    - pipe_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 14688 5130 ) FS ;
    - tap_20 TAPCELL_ASAP7_75t_L + PLACED ( 14688 5400 ) N ;
    - drive_20 INVx1_ASAP7_75t_SL + PLACED ( 14796 5400 ) N ;
    - fill_20 DECAPx4_ASAP7_75t_L + PLACED ( 15120 5400 ) N ;
    - tap_21 TAPCELL_ASAP7_75t_L + PLACED ( 14688 5670 ) FS ;
    - drive_21 INVx1_ASAP7_75t_SL + PLACED ( 14796 5670 ) FS ;
    - fill_21 DECAPx4_ASAP7_75t_L + PLACED ( 15120 5670 ) FS ;
    - tap_22 TAPCELL_ASAP7_75t_L + PLACED ( 14688 5940 ) N ;
    - drive_22 INVx1_ASAP7_75t_SL + PLACED ( 14796 5940 ) N ;
    - fill_22 DECAPx4_ASAP7_75t_L + PLACED ( 15120 5940 ) N ;
END COMPONENTS
END DESIGN
