// the small block's timing view under a parent with a buffer at its output
module derate_case (clk, data_in, enable, data_out);
 input clk;
 input data_in;
 input enable;
 output data_out;

 wire block_out;

 readback_block u_block (.clk(clk), .data_in(data_in), .enable(enable), .data_out(block_out));
 BUFx2_ASAP7_75t_R out_buffer (.A(block_out), .Y(data_out));
endmodule
