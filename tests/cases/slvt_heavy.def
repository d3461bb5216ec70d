VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 9180 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
