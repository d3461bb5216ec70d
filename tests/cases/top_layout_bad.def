VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adair_xtc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 489888 166320 ) ;
ROW ROW_0 asap7sc7p5t 1080 48870 FS DO 9000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 49140 N DO 9000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 49410 FS DO 9000 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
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
NETS 9 ;
    - read_data_0_0 ( u_deskew.gen_fifo\[0\].u_fifo.u_ram.u_macro rdata_out[0] ) ( u_deskew.gen_fifo\[0\].u_fifo.read_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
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
