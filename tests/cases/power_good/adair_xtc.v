module adair_xtc (clk,
    d,
    q,
    tx_in,
    tx_out);
 input clk;
 input d;
 output q;
 input tx_in;
 output tx_out;

 wire ck;
 wire fed;
 wire held;
 wire read;
 wire inverted;
 wire repeated;
 wire scan_enable;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(ck));
 SDFHx1_ASAP7_75t_R \gen_column[0].u_feeder.data_q[0]$_DFF_P_  (.CLK(ck),
    .D(inverted),
    .SE(scan_enable),
    .SI(1'b0),
    .QN(fed));
 BUFx2_ASAP7_75t_R hold1 (.A(fed),
    .Y(held));
 xtc_tile \gen_tile[0].u_tile  (.clk(ck),
    .d(held),
    .q(q));
 fakeregfile_64x64 \u_deskew.gen_fifo[0].u_fifo.u_ram.u_macro  (.rdata_out({read}),
    .wdata_in({d}),
    .wclk(ck),
    .rclk(ck));
 BUFx2_ASAP7_75t_R _6_ (.A(d),
    .Y(scan_enable));
 INVx1_ASAP7_75t_R _5_ (.A(read),
    .Y(inverted));
 BUFx4_ASAP7_75t_R pass_repeater_0_1 (.A(tx_in),
    .Y(repeated));
 SDFHx1_ASAP7_75t_R \u_pass_through.stage1_q[0]$_DFF_P_  (.CLK(ck),
    .D(repeated),
    .SE(scan_enable),
    .SI(1'b0),
    .QN(tx_out));
endmodule
