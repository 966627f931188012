# Sparse core case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 3780 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2160 810 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) FS ;
END COMPONENTS
END DESIGN
