module xtc_input_reg #(
  parameter int LANES = xtc_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic column_rst_n,
  input  logic sym_valid,
  input  logic sym_sof,
  input  logic [LANES-1:0] sym_pilot,
  input  logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] sym_data,
  output logic valid,
  output logic sof,
  output logic [LANES-1:0] pilot,
  output logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] data
);

  logic take;
  logic valid_q;
  logic sof_q;
  logic [LANES-1:0] pilot_q;
  logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] data_q;

  // The flags are taken only when the port and stage 1 are both out of
  // reset, so the edge that first samples rst_n low and the edge that first
  // samples it high again take nothing.
  assign take = rst_n & column_rst_n;

  always_ff @(posedge clk) begin
    valid_q <= sym_valid & take;
    sof_q <= sym_sof & take;
    pilot_q <= sym_pilot & {LANES{take}};
  end

  always_ff @(posedge clk) begin
    data_q <= sym_data;
  end

  assign valid = valid_q;
  assign sof = sof_q;
  assign pilot = pilot_q;
  assign data = data_q;

endmodule
