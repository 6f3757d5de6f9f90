VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_top_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - register_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - register_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 3618 1080 ) N ;
    - blocks[0].u_block utilization_block + FIXED ( 1080 1350 ) N ;
    - blocks[1].u_block utilization_block + FIXED ( 3780 1350 ) N ;
END COMPONENTS
END DESIGN
