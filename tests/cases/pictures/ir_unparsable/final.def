VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN forestay_rbp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 36000 ) ;
COMPONENTS 2 ;
    - u_degree_counters.u_count_a0.u_macro fakeregfile_64x64 + FIXED ( 6000 4000 ) FN ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1000 540 ) N ;
END COMPONENTS
END DESIGN
