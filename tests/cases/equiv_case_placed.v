module equiv_case (clk,
    data_in,
    scan_en,
    scan_in,
    data_out,
    scan_out);
 input clk;
 input data_in;
 input scan_en;
 input scan_in;
 output data_out;
 output scan_out;

 wire first_n;
 wire second_n;

 SDFHx1_ASAP7_75t_R first_q (.CLK(clk),
    .D(scan_in),
    .SE(scan_en),
    .SI(data_in),
    .QN(first_n));
 SDFHx1_ASAP7_75t_R second_q (.CLK(clk),
    .D(first_n),
    .SE(scan_en),
    .SI(first_n),
    .QN(second_n));
 INVx1_ASAP7_75t_R data_out_inverter (.A(second_n),
    .Y(data_out));
 assign scan_out = second_n;
endmodule
