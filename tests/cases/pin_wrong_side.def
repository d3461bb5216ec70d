VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_wrong_side ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1890 ) FS ;
    - first SDFHx1_ASAP7_75t_R + FIXED ( 1620 1620 ) N ;
    - second SDFHx1_ASAP7_75t_R + FIXED ( 1620 2160 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -1350 ) ( 60 1350 )
        + FIXED ( 2220 2430 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -1350 ) ( 60 1350 )
        + FIXED ( 3420 2430 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 2700 96 ) N ;
    - own_data[0] + NET own_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 1740 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 2892 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 3084 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 3276 96 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 3660 96 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 2220 1080 ) ( 2220 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 4320 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 4320 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 4320 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 4320 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3510 ) ( 4320 3510 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 3420 1080 ) ( 3420 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 4320 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 4320 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 4320 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 4320 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 4320 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3780 ) ( 4320 3780 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE CLOCK ;
    - own_data[0] ( PIN own_data[0] ) ( first D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - first_QN ( first QN ) ( second D ) ( second SI ) + USE SIGNAL ;
    - second_QN ( second QN ) ( PIN out_data[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
