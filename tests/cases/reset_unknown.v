module reset_case (clk, rst_n, s_axi_aclk, s_axi_aresetn, sym_in_valid, sym_out_valid, s_axi_rvalid);
 input clk;
 input rst_n;
 input s_axi_aclk;
 input s_axi_aresetn;
 input sym_in_valid;
 output sym_out_valid;
 output s_axi_rvalid;

 wire valid_d, valid_qn, toggle_qn;

 AND2x2_ASAP7_75t_R valid_gate (.A(sym_in_valid), .B(rst_n), .Y(valid_d));
 DFFHQNx1_ASAP7_75t_R valid_q (.CLK(clk), .D(valid_d), .QN(valid_qn));
 INVx1_ASAP7_75t_R valid_out (.A(valid_qn), .Y(sym_out_valid));

 DFFHQNx1_ASAP7_75t_R rvalid_q (.CLK(s_axi_aclk), .D(toggle_qn), .QN(toggle_qn));
 BUFx2_ASAP7_75t_R rvalid_out (.A(toggle_qn), .Y(s_axi_rvalid));
endmodule
