VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pass_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 2 ;
    - u_pass_through.stage1_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 9990 ) N ;
    - u_pass_through.stage2_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 9990 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 20000 0 ) N ;
    - tx_in_data[0] + NET tx_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 100 10080 ) N ;
    - tx_out_data[0] + NET tx_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 39900 10130 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_pass_through.stage1_q\[0\]$_DFF_P_ CLK ) ( u_pass_through.stage2_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - tx_in_data[0] ( PIN tx_in_data[0] ) ( u_pass_through.stage1_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M6 ( 100 10080 ) ( 4405 * )
      NEW M5 ( 4405 10080 ) VIA56
      NEW M4 ( 4405 10080 ) VIA45
      NEW M3 ( 4405 10080 ) VIA34
      NEW M2 ( 4405 10080 ) VIA23 ;
    - pass_stage_0 ( u_pass_through.stage1_q\[0\]$_DFF_P_ QN ) ( u_pass_through.stage2_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M1 ( 5323 10130 ) VIA12
      NEW M2 ( 5323 10130 ) VIA23
      NEW M3 ( 5323 10130 ) VIA34
      NEW M4 ( 5323 10130 ) VIA45
      NEW M5 ( 5323 10130 ) ( 30405 * )
      NEW M4 ( 30405 10130 ) VIA45
      NEW M3 ( 30405 10130 ) VIA34
      NEW M2 ( 30405 10130 ) VIA23 ;
    - tx_out_data[0] ( u_pass_through.stage2_q\[0\]$_DFF_P_ QN ) ( PIN tx_out_data[0] ) + USE SIGNAL
      + ROUTED M1 ( 31323 10130 ) VIA12
      NEW M2 ( 31323 10130 ) VIA23
      NEW M3 ( 31323 10130 ) VIA34
      NEW M4 ( 31323 10130 ) VIA45
      NEW M5 ( 31323 10130 ) VIA56
      NEW M6 ( 31323 10130 ) ( 39900 * ) ;
END NETS
END DESIGN
