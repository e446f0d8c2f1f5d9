# Written by tests/row-fill/make-cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN row_fill_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 540 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 10 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 10 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) FS ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 108 0 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 270 0 ) FS ;
    - fill_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 378 0 ) FS ;
    - fill_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 486 0 ) FS ;
    - fill_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 270 ) N ;
    - fill_11 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 270 ) N ;
    - fill_12 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 216 270 ) N ;
    - fill_13 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 324 270 ) N ;
    - fill_14 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 432 270 ) N ;
END COMPONENTS
END DESIGN
