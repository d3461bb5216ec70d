module flat_block (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire first, middle, last;

 DFFHQNx1_ASAP7_75t_R first_q (.CLK(clk), .D(data_in), .QN(first));
 INVx1_ASAP7_75t_R first_inverter (.A(first), .Y(middle));
 INVx1_ASAP7_75t_R second_inverter (.A(middle), .Y(last));
 DFFHQNx1_ASAP7_75t_R second_q (.CLK(clk), .D(last), .QN(data_out));
endmodule
