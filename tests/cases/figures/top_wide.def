VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfft_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 486000 460000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 9000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 9000 BY 1 STEP 54 0 ;
ROW strip_row_0 asap7sc7p5t 18144 120150 N DO 185 BY 1 STEP 54 0 ;
ROW strip_row_1 asap7sc7p5t 18144 120420 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_lane3 rfft_lane + FIXED ( 18000 18000 ) N ;
    - u_lane2 rfft_lane + FIXED ( 18000 130000 ) N ;
    - u_lane1 rfft_lane + FIXED ( 18000 244000 ) N ;
    - u_lane0 rfft_lane + FIXED ( 18000 356000 ) N ;
    - u_lane7 rfft_lane + FIXED ( 253000 18000 ) N ;
    - u_lane6 rfft_lane + FIXED ( 253000 130000 ) N ;
    - u_lane5 rfft_lane + FIXED ( 253000 244000 ) N ;
    - u_lane4 rfft_lane + FIXED ( 253000 356000 ) N ;
    - merge_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - merge_1 NAND2x1_ASAP7_75t_SL + PLACED ( 20088 120150 ) N ;
    - merge_2 INVx1_ASAP7_75t_L + PLACED ( 21060 120420 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 18144 120420 ) N ;
END COMPONENTS
END DESIGN
