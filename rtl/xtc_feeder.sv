module xtc_feeder #(
  parameter int LANES = xtc_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic block,
  input  logic in_valid,
  input  logic in_sof,
  input  logic [LANES-1:0] in_pilot,
  input  logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] in_data,
  input  logic [3:0] pilot_ref,
  input  logic [2:0] cfg_step,
  input  logic cfg_adapt,
  input  logic [5:0] cfg_pilot_amp,
  input  logic cfg_bypass,
  output logic own_valid,
  output logic own_sof,
  output logic [LANES-1:0] own_pilot,
  output logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] own_data,
  output logic [3:0] tile_pilot_ref,
  output logic [2:0] tile_cfg_step,
  output logic tile_cfg_adapt,
  output logic [5:0] tile_cfg_pilot_amp,
  output logic tile_cfg_bypass
);

  logic valid_q;
  logic sof_q;
  logic [LANES-1:0] pilot_q;
  logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] data_q;

  logic [3:0] pilot_ref_q;
  logic [2:0] cfg_step_q;
  logic cfg_adapt_q;
  logic [5:0] cfg_pilot_amp_q;
  logic cfg_bypass_q;

  // feeder register, drives the own tile and both neighbors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sof_q <= 1'b0;
      pilot_q <= '0;
    end else begin
      valid_q <= in_valid;
      sof_q <= in_sof;
      pilot_q <= in_pilot;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= in_data;
  end

  assign own_valid = valid_q & ~block;
  assign own_sof = sof_q;
  assign own_pilot = pilot_q;
  assign own_data = data_q;

  // column stage of the pilot reference and configuration
  always_ff @(posedge clk) begin
    pilot_ref_q <= pilot_ref;
    cfg_step_q <= cfg_step;
    cfg_adapt_q <= cfg_adapt;
    cfg_pilot_amp_q <= cfg_pilot_amp;
    cfg_bypass_q <= cfg_bypass;
  end

  assign tile_pilot_ref = pilot_ref_q;
  assign tile_cfg_step = cfg_step_q;
  assign tile_cfg_adapt = cfg_adapt_q;
  assign tile_cfg_pilot_amp = cfg_pilot_amp_q;
  assign tile_cfg_bypass = cfg_bypass_q;

endmodule
