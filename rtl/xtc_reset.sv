module xtc_reset (
  input  logic clk,
  input  logic rst_n,
  output logic [xtc_pkg::SUBCARRIERS-1:0] column_rst_n,
  output logic core_rst_n
);

  logic [xtc_pkg::SUBCARRIERS-1:0] stage1_column_q;
  logic stage1_top_q;
  logic stage2_q;

  // stage 1, one copy per tile column and one for the top
  always_ff @(posedge clk) begin
    stage1_column_q <= {xtc_pkg::SUBCARRIERS{rst_n}};
    stage1_top_q <= rst_n;
  end

  // stage 2, the reset of all top logic
  always_ff @(posedge clk) begin
    stage2_q <= stage1_top_q;
  end

  assign column_rst_n = stage1_column_q;
  assign core_rst_n = stage2_q;

endmodule
