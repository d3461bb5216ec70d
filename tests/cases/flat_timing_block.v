module flat_block (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire first, middle, last, gated, gated_buffered, held, stored;

 DFFHQNx1_ASAP7_75t_R first_q (.CLK(clk), .D(data_in), .QN(first));
 INVx1_ASAP7_75t_R first_inverter (.A(first), .Y(middle));
 INVx1_ASAP7_75t_R second_inverter (.A(middle), .Y(last));
 DFFHQNx1_ASAP7_75t_R second_q (.CLK(clk), .D(last), .QN(data_out));
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(middle), .SE(1'b0), .GCLK(gated));
 BUFx2_ASAP7_75t_R gate_buffer (.A(gated), .Y(gated_buffered));
 DFFHQNx1_ASAP7_75t_R gated_q (.CLK(gated_buffered), .D(last), .QN(held));
 flat_memory memory (.clk(clk), .addr(data_in), .mask(first), .data(stored));
endmodule
