module readback_block (clk, data_in, enable, data_out, scan_out);
 input clk;
 input data_in;
 input enable;
 output data_out;
 output scan_out;

 wire first, second;

 DFFHQNx1_ASAP7_75t_R first_q (.CLK(clk), .D(data_in), .QN(first));
 DFFHQNx1_ASAP7_75t_R second_q (.CLK(clk), .D(enable), .QN(second));
 INVx1_ASAP7_75t_R out_inverter (.A(first), .Y(data_out));
 INVx1_ASAP7_75t_R scan_inverter (.A(second), .Y(scan_out));
endmodule
