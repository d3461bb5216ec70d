module equiv_case (
  input  logic clk,
  input  logic data_in,
  input  logic scan_en,
  input  logic scan_in,
  output logic data_out,
  output logic scan_out
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= data_in;
    second_q <= ~first_q;
  end

  assign data_out = second_q;
  assign scan_out = 1'b0;

endmodule
