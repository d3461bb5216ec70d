VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - spare_west_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - spare_west_invx2_0 INVx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
END COMPONENTS
END DESIGN
