module xtc_tile (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire ck;
 wire held;
 wire inverted;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(ck));
 SDFHx1_ASAP7_75t_R \own_q[0]$_DFF_P_  (.CLK(ck),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(held));
 INVx1_ASAP7_75t_R _1_ (.A(held),
    .Y(inverted));
 SDFHx1_ASAP7_75t_R \out_data_q[0]$_DFF_P_  (.CLK(ck),
    .D(inverted),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q));
endmodule
