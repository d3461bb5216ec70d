module xtc_pass_through (
  input  logic clk,
  input  logic tx_in_valid,
  input  logic [511:0] tx_in_data,
  output logic tx_out_valid,
  output logic [511:0] tx_out_data
);

  logic [512:0] stage1_q;
  logic [512:0] stage2_q;

  // no reset, the transmit bus runs through both resets
  always_ff @(posedge clk) begin
    stage1_q <= {tx_in_valid, tx_in_data};
    stage2_q <= stage1_q;
  end

  assign tx_out_valid = stage2_q[512];
  assign tx_out_data = stage2_q[511:0];

endmodule
