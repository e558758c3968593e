VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arn_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 380 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 810 ) FS ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - u_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - \u_stage/q_reg SDFHx1_ASAP7_75t_L + PLACED ( 6480 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 8640 540 ) N ;
    - FILLER_1 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 8640 810 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
