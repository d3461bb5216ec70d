module reset_pass_case (clk, rst_n, s_axi_aclk, s_axi_aresetn, sym_in_valid, tx_in_valid, sym_out_valid, tx_out_valid);
 input clk;
 input rst_n;
 input s_axi_aclk;
 input s_axi_aresetn;
 input sym_in_valid;
 input tx_in_valid;
 output sym_out_valid;
 output tx_out_valid;

 wire valid_d, valid_qn, stage1_qn, stage1_q, stage2_d, stage2_qn;

 AND2x2_ASAP7_75t_R valid_gate (.A(sym_in_valid), .B(rst_n), .Y(valid_d));
 DFFHQNx1_ASAP7_75t_R valid_q (.CLK(clk), .D(valid_d), .QN(valid_qn));
 INVx1_ASAP7_75t_R valid_out (.A(valid_qn), .Y(sym_out_valid));

 DFFHQNx1_ASAP7_75t_R stage1_valid (.CLK(clk), .D(tx_in_valid), .QN(stage1_qn));
 INVx1_ASAP7_75t_R stage1_out (.A(stage1_qn), .Y(stage1_q));
 XOR2xp5_ASAP7_75t_R stage2_mix (.A(stage1_q), .B(stage2_qn), .Y(stage2_d));
 DFFHQNx1_ASAP7_75t_R stage2_valid (.CLK(clk), .D(stage2_d), .QN(stage2_qn));
 INVx1_ASAP7_75t_R stage2_out (.A(stage2_qn), .Y(tx_out_valid));
endmodule
