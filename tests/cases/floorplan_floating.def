VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lamegor_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102168 83160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1852 BY 300 STEP 54 270 ;
COMPONENTS 4 ;
    - lane\[0\].u_lane.u_memory.bank\[0\].u_regfile fakeregfile_128x64 + FIRM ( 10000 43624 ) FN ;
    - lane\[0\].u_lane.u_memory.bank\[1\].u_regfile fakeregfile_128x64 + FIRM ( 10000 10000 ) S ;
    - u_shadow.banks\[0\].u_memory.u_macro fakeram7_128x64 + FIRM ( 40000 1080 ) N ;
    - u_shadow.banks\[2\].u_memory.u_macro fakeram7_128x64 + FIRM ( 70000 1080 ) FN ;
END COMPONENTS
REGIONS 1 ;
    - lane_0 ( 19860 1080 ) ( 38000 82080 ) ;
END REGIONS
END DESIGN
