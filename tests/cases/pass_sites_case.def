VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pass_sites_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 2 ;
    - u_pass_through.stage1_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 4860 ) N ;
    - u_pass_through.stage2_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 42000 4860 ) N ;
END COMPONENTS
END DESIGN
