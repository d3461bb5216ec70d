VERSION 5.8 ;
DESIGN adair_xtc ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - gen_column\[0\].u_feeder.data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - gen_tile\[0\].u_tile xtc_tile + FIXED ( 10000 0 ) N ;
    - u_deskew.gen_fifo\[0\].u_fifo.u_ram.u_macro fakeregfile_64x64 + FIXED ( 50000 0 ) N ;
    - _5_ INVx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - pass_repeater_0_1 BUFx4_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_pass_through.stage1_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - _6_ BUFx2_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
END COMPONENTS
END DESIGN
