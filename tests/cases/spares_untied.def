# written by tests/cases/spares_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 20000 ) ;
COMPONENTS 9 ;
    - u_control.u_register_core.status_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
    - u_control.u_register_core.status_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12216 10800 ) N ;
    - spare_west_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 8000 9180 ) N ;
    - spare_west_sdfhx1_1 SDFHx1_ASAP7_75t_R + FIXED ( 9400 9180 ) N ;
    - spare_west_invx2_0 INVx2_ASAP7_75t_R + FIXED ( 10800 9180 ) N ;
    - spare_west_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 11200 9180 ) N ;
    - spare_west_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 11000 12420 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 11000 14040 ) N ;
    - hold_0 HB1xp67_ASAP7_75t_R + PLACED ( 14000 10800 ) N ;
END COMPONENTS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A )
      + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_control.u_register_core.status_q\[0\]$_DFF_P_ CLK )
      ( u_control.u_register_core.status_q\[1\]$_DFF_P_ CLK ) ( spare_west_sdfhx1_0 CLK )
      ( spare_west_sdfhx1_1 CLK )
      + USE CLOCK ;
    - status_in ( PIN status_in ) ( u_control.u_register_core.status_q\[0\]$_DFF_P_ D )
      + USE SIGNAL ;
    - status_held ( hold_0 Y ) ( u_control.u_register_core.status_q\[1\]$_DFF_P_ D )
      + USE SIGNAL ;
    - status_n0 ( u_control.u_register_core.status_q\[0\]$_DFF_P_ QN ) ( hold_0 A ) ( spare_west_invx2_0 A )
      + USE SIGNAL ;
    - status_n1 ( u_control.u_register_core.status_q\[1\]$_DFF_P_ QN ) ( PIN status_out )
      + USE SIGNAL ;
    - spare_west_low_0 ( spare_west_tie_0 L ) ( spare_west_sdfhx1_0 D ) ( spare_west_sdfhx1_0 SE )
      ( spare_west_sdfhx1_0 SI ) ( spare_west_sdfhx1_1 D ) ( spare_west_sdfhx1_1 SE )
      ( spare_west_sdfhx1_1 SI ) ( spare_west_nand2x1_0 A ) ( spare_west_nand2x1_0 B )
      + USE SIGNAL ;
END NETS
END DESIGN
