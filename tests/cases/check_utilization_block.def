VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - register_0 SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 378 270 ) FS ;
END COMPONENTS
END DESIGN
