VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN forestay_rbp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 200016 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3664 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - cell_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
