module flat_case (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire between, buffered;

 flat_block \gen_block[0].u_block  (.clk(clk), .data_in(data_in), .data_out(between));
 BUFx2_ASAP7_75t_R between_buffer (.A(between), .Y(buffered));
 flat_block \gen_block[1].u_block  (.clk(clk), .data_in(buffered), .data_out(data_out));
endmodule
