VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - register_0_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - register_0_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - register_0_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - register_0_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 1080 ) N ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 5778 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - register_1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - register_1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1350 ) FS ;
    - register_1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1350 ) FS ;
    - register_1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1350 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 5508 1350 ) FS ;
    - filler_1 FILLER_ASAP7_75t_R + PLACED ( 5778 1350 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - register_2_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
    - register_2_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1620 ) N ;
    - register_2_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1620 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 4428 1620 ) N ;
    - filler_2 FILLER_ASAP7_75t_R + PLACED ( 4698 1620 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - register_3_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1890 ) FS ;
    - register_3_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1890 ) FS ;
    - register_3_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1890 ) FS ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 4428 1890 ) FS ;
    - filler_3 FILLER_ASAP7_75t_R + PLACED ( 4698 1890 ) FS ;
END COMPONENTS
END DESIGN
