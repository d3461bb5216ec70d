VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adair_xtc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 489888 166320 ) ;
ROW ROW_0 asap7sc7p5t 1080 48870 FS DO 9000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 49140 N DO 9000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 49410 FS DO 9000 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - u_control.u_pilot_sequencer.u_table.u_macro fakeram7_256x32 + FIXED ( 1080 90720 ) FN ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 60000 20250 ) N ;
    - axi_gate ICGx1_ASAP7_75t_R + PLACED ( 20000 140400 ) N ;
    - u_control.u_axi_port.flag_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22000 140400 ) N ;
    - u_control.u_axi_port.seen_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 24000 140400 ) N ;
    - gen_tile\[0\].u_tile xtc_tile + FIXED ( 41040 47520 ) N ;
    - gen_tile\[1\].u_tile xtc_tile + FIXED ( 96768 47520 ) N ;
    - gen_tile\[2\].u_tile xtc_tile + FIXED ( 152496 47520 ) N ;
    - gen_tile\[3\].u_tile xtc_tile + FIXED ( 208224 47520 ) N ;
    - gen_tile\[4\].u_tile xtc_tile + FIXED ( 263952 47520 ) N ;
    - gen_tile\[5\].u_tile xtc_tile + FIXED ( 319680 47520 ) N ;
    - gen_tile\[6\].u_tile xtc_tile + FIXED ( 375408 47520 ) N ;
    - gen_tile\[7\].u_tile xtc_tile + FIXED ( 433636 47520 ) N ;
    - u_deskew.gen_fifo\[0\].u_fifo.u_ram.u_macro fakeregfile_64x64 + FIXED ( 78192 10800 ) N ;
    - u_deskew.gen_fifo\[1\].u_fifo.u_ram.u_macro fakeregfile_64x64 + FIXED ( 133920 10800 ) FN ;
    - u_deskew.gen_fifo\[0\].u_fifo.read_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 70000 15120 ) N ;
    - u_deskew.gen_fifo\[0\].u_fifo.read_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 71512 15120 ) N ;
    - u_deskew.gen_fifo\[0\].u_fifo.read_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 73024 15120 ) N ;
    - u_deskew.gen_fifo\[0\].u_fifo.read_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 74536 15120 ) N ;
    - u_deskew.gen_fifo\[1\].u_fifo.read_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 125000 15120 ) N ;
    - u_deskew.gen_fifo\[1\].u_fifo.read_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 126512 15120 ) N ;
    - u_deskew.gen_fifo\[1\].u_fifo.read_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 128024 15120 ) N ;
    - u_deskew.gen_fifo\[1\].u_fifo.read_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 129536 15120 ) N ;
    - u_pass_through.stage1_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + FIXED ( 144828 48870 ) FS ;
    - u_pass_through.stage2_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + FIXED ( 367740 49410 ) FS ;
END COMPONENTS
PINS 16 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 244944 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 240000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 50000 0 ) N ;
    - scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 250000 0 ) N ;
    - scan_in[72] + NET scan_in[72] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 251000 0 ) N ;
    - sym_in_data[0] + NET sym_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 60000 0 ) N ;
    - sym_in_data[50] + NET sym_in_data[50] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 61000 0 ) N ;
    - sym_in_data[383] + NET sym_in_data[383] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 470000 0 ) N ;
    - sym_out_data[0] + NET sym_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 60000 166320 ) N ;
    - sym_out_data[383] + NET sym_out_data[383] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 470000 166320 ) N ;
    - tx_in_data[0] + NET tx_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( 0 -16 ) ( 200 16 ) + FIXED ( 0 48870 ) N ;
    - tx_out_data[0] + NET tx_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -200 -16 ) ( 0 16 ) + FIXED ( 489888 48870 ) N ;
    - s_axi_aclk + NET s_axi_aclk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 140400 ) N ;
    - s_axi_rdata[0] + NET s_axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 120960 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M9 ( -800 -80000 ) ( 800 80000 ) + FIXED ( 100000 83160 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M9 ( -800 -80000 ) ( 800 80000 ) + FIXED ( 110000 83160 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 100000 3160 ) ( 100000 163160 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 110000 3160 ) ( 110000 163160 ) ;
END SPECIALNETS
NETS 13 ;
    - clk ( PIN clk ) ( clock_buffer A ) ( gen_tile\[0\].u_tile clk ) ( gen_tile\[1\].u_tile clk )
      ( gen_tile\[2\].u_tile clk ) ( gen_tile\[3\].u_tile clk ) ( gen_tile\[4\].u_tile clk )
      ( gen_tile\[5\].u_tile clk ) ( gen_tile\[6\].u_tile clk ) ( gen_tile\[7\].u_tile clk ) + USE CLOCK ;
    - clock_leaf ( clock_buffer Y ) ( u_deskew.gen_fifo\[0\].u_fifo.read_q\[0\]$_DFF_P_ CLK )
      ( u_deskew.gen_fifo\[0\].u_fifo.read_q\[1\]$_DFF_P_ CLK ) ( u_deskew.gen_fifo\[0\].u_fifo.read_q\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
    - s_axi_aclk ( PIN s_axi_aclk ) ( axi_gate CLK ) ( u_control.u_axi_port.flag_q$_DFF_P_ CLK ) + USE CLOCK ;
    - axi_gated ( axi_gate GCLK ) ( u_control.u_axi_port.seen_q$_DFF_P_ CLK ) + USE CLOCK ;
    - read_data_0_0 ( u_deskew.gen_fifo\[0\].u_fifo.u_ram.u_macro rdata_out[0] ) ( u_deskew.gen_fifo\[0\].u_fifo.read_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M7 ( 70000 20000 ) VIA78
      NEW M8 ( 70000 20000 ) ( 78192 * ) ;
    - read_data_0_1 ( u_deskew.gen_fifo\[0\].u_fifo.u_ram.u_macro rdata_out[1] ) ( u_deskew.gen_fifo\[0\].u_fifo.read_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - read_data_0_2 ( u_deskew.gen_fifo\[0\].u_fifo.u_ram.u_macro rdata_out[2] ) ( u_deskew.gen_fifo\[0\].u_fifo.read_q\[2\]$_DFF_P_ D ) + USE SIGNAL ;
    - read_data_0_3 ( u_deskew.gen_fifo\[0\].u_fifo.u_ram.u_macro rdata_out[3] ) ( u_deskew.gen_fifo\[0\].u_fifo.read_q\[3\]$_DFF_P_ D ) + USE SIGNAL ;
    - read_data_1_0 ( u_deskew.gen_fifo\[1\].u_fifo.u_ram.u_macro rdata_out[0] ) ( u_deskew.gen_fifo\[1\].u_fifo.read_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - read_data_1_1 ( u_deskew.gen_fifo\[1\].u_fifo.u_ram.u_macro rdata_out[1] ) ( u_deskew.gen_fifo\[1\].u_fifo.read_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - read_data_1_2 ( u_deskew.gen_fifo\[1\].u_fifo.u_ram.u_macro rdata_out[2] ) ( u_deskew.gen_fifo\[1\].u_fifo.read_q\[2\]$_DFF_P_ D ) + USE SIGNAL ;
    - read_data_1_3 ( u_deskew.gen_fifo\[1\].u_fifo.u_ram.u_macro rdata_out[3] ) ( u_deskew.gen_fifo\[1\].u_fifo.read_q\[3\]$_DFF_P_ D ) + USE SIGNAL ;
    - pass_stage_0 ( u_pass_through.stage1_q\[0\]$_DFF_P_ QN ) ( u_pass_through.stage2_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
