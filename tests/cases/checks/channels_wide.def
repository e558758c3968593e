VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leoben_arn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 568350 299700 ) ;
COMPONENTS 4 ;
    - u_slice0 arn_slice + FIXED ( 80016 540 ) N ;
    - u_slice1 arn_slice + FIXED ( 312176 540 ) FN ;
    - u_slice2 arn_slice + FIXED ( 80016 171720 ) FS ;
    - u_slice3 arn_slice + FIXED ( 312176 171720 ) S ;
END COMPONENTS
END DESIGN
