VERSION 5.8 ;
DESIGN xtc_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - own_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - out_data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
END COMPONENTS
END DESIGN
