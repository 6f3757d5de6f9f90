VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lamegor_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1074 BY 140 STEP 54 270 ;
COMPONENTS 2 ;
    - lane\[0\].u_lane.u_memory.bank\[0\].u_regfile fakeregfile_128x64 + FIRM ( 2000 1080 ) N ;
    - lane\[0\].u_lane.issue\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - rpl_tvalid + NET rpl_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 20000 ) N ;
END PINS
REGIONS 1 ;
    - lane_0 ( 12000 1080 ) ( 40000 38880 ) ;
END REGIONS
GROUPS 1 ;
    - lane_0 lane\[0\].u_lane.issue\[0\]$_DFF_P_ + REGION lane_0 ;
END GROUPS
END DESIGN
