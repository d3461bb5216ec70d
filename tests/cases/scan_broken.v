module scan_case (clk, scan_en, data_in, data_out, scan_in, scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire first_0, first_1, first_2;
 wire second_0, second_1, second_2;

 SDFHx1_ASAP7_75t_R \first_q[0]  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(first_0));
 SDFHx1_ASAP7_75t_R \first_q[1]  (.CLK(clk), .D(first_0), .SE(scan_en), .SI(first_0), .QN(first_1));
 SDFHx1_ASAP7_75t_R \first_q[2]  (.CLK(clk), .D(first_1), .SE(scan_en), .SI(first_1), .QN(first_2));
 BUFx2_ASAP7_75t_R first_out (.A(first_2), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R \second_q[0]  (.CLK(clk), .D(first_2), .SE(scan_en), .SI(scan_in[1]), .QN(second_0));
 SDFHx1_ASAP7_75t_R \second_q[1]  (.CLK(clk), .D(second_0), .SE(scan_en), .SI(second_0), .QN(second_1));
 SDFHx1_ASAP7_75t_R \second_q[2]  (.CLK(clk), .D(second_1), .SE(scan_en), .SI(second_0), .QN(second_2));
 BUFx2_ASAP7_75t_R second_out (.A(second_2), .Y(scan_out[1]));
 INVx1_ASAP7_75t_R data_inverter (.A(second_2), .Y(data_out));
endmodule
