module xtc_tile #(
  parameter int LANES = xtc_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic own_valid,
  input  logic own_sof,
  input  logic [LANES-1:0] own_pilot,
  input  logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] own_data,
  input  logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] lo_data,
  input  logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] hi_data,
  input  logic [3:0] pilot_ref,
  input  logic [2:0] cfg_step,
  input  logic cfg_adapt,
  input  logic [5:0] cfg_pilot_amp,
  input  logic cfg_bypass,
  input  logic coef_in_valid,
  input  logic coef_in_read,
  input  logic [2:0] coef_in_index,
  input  logic [xtc_pkg::COEF_BITS-1:0] coef_in_data,
  input  logic coef_snap,
  output logic coef_out_valid,
  output logic [xtc_pkg::COEF_BITS-1:0] coef_out_data,
  output logic out_valid,
  output logic out_sof,
  output logic [LANES-1:0] out_pilot,
  output logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] out_data,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [xtc_pkg::TILE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [xtc_pkg::TILE_CHAINS-1:0] scan_out
);

  localparam int SYMBOL_BITS = xtc_pkg::SYMBOL_BITS;
  localparam int WORD_BITS = SYMBOL_BITS * LANES;
  localparam int COEF_BITS = xtc_pkg::COEF_BITS;
  localparam int COEF_SET_BITS = xtc_pkg::COEFS * COEF_BITS;
  localparam int FLAG_BITS = LANES + 2;

  // reset stage
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // input registers
  logic own_valid_q;
  logic own_sof_q;
  logic [LANES-1:0] own_pilot_q;
  logic [WORD_BITS-1:0] own_q;
  logic [WORD_BITS-1:0] lo_q;
  logic [WORD_BITS-1:0] hi_q;
  logic [3:0] pilot_ref_q;
  logic [2:0] cfg_step_q;
  logic cfg_adapt_q;
  logic [5:0] cfg_pilot_amp_q;
  logic cfg_bypass_q;
  logic coef_in_valid_q;
  logic coef_in_read_q;
  logic [2:0] coef_in_index_q;
  logic [COEF_BITS-1:0] coef_in_data_q;
  logic coef_snap_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      own_valid_q <= 1'b0;
      own_sof_q <= 1'b0;
      own_pilot_q <= '0;
      coef_in_valid_q <= 1'b0;
      coef_snap_q <= 1'b0;
    end else begin
      own_valid_q <= own_valid;
      own_sof_q <= own_sof;
      own_pilot_q <= own_pilot;
      coef_in_valid_q <= coef_in_valid;
      coef_snap_q <= coef_snap;
    end
  end

  always_ff @(posedge clk) begin
    own_q <= own_data;
    lo_q <= lo_data;
    hi_q <= hi_data;
    pilot_ref_q <= pilot_ref;
    cfg_step_q <= cfg_step;
    cfg_adapt_q <= cfg_adapt;
    cfg_pilot_amp_q <= cfg_pilot_amp;
    cfg_bypass_q <= cfg_bypass;
    coef_in_read_q <= coef_in_read;
    coef_in_index_q <= coef_in_index;
    coef_in_data_q <= coef_in_data;
  end

  // coefficients in use
  logic [COEF_SET_BITS-1:0] coef_next;
  logic [COEF_SET_BITS-1:0] coef_q;
  logic coef_changed;
  logic coef_clk;

  xtc_clock_gate u_coef_gate (
    .clk(clk),
    .enable(!rst_q || coef_changed),
    .scan_en(scan_en),
    .gated_clk(coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (!rst_q) begin
      coef_q <= '0;
    end else begin
      coef_q <= coef_next;
    end
  end

  // multiply array
  logic [WORD_BITS-1:0] own_delayed;
  logic [WORD_BITS-1:0] corrected;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    xtc_tile_lane u_lane (
      .clk(clk),
      .coef(coef_q),
      .own(own_q[SYMBOL_BITS*lane +: SYMBOL_BITS]),
      .lo(lo_q[SYMBOL_BITS*lane +: SYMBOL_BITS]),
      .hi(hi_q[SYMBOL_BITS*lane +: SYMBOL_BITS]),
      .own_delayed(own_delayed[SYMBOL_BITS*lane +: SYMBOL_BITS]),
      .corrected(corrected[SYMBOL_BITS*lane +: SYMBOL_BITS])
    );
  end

  // lms engine, lane 0 first when both lanes carry a pilot
  logic pilot_start;
  logic [LANES-1:0] pilot_lane;

  always_comb begin
    pilot_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (own_pilot_q[lane]) begin
        pilot_lane = '0;
        pilot_lane[lane] = 1'b1;
      end
    end
  end

  assign pilot_start = own_valid_q && cfg_adapt_q && (|own_pilot_q);

  xtc_tile_lms #(
    .LANES(LANES)
  ) u_lms (
    .clk(clk),
    .reset_n(rst_q),
    .scan_en(scan_en),
    .pilot_start(pilot_start),
    .pilot_lane(pilot_lane),
    .lo(lo_q),
    .hi(hi_q),
    .pilot_ref(pilot_ref_q),
    .pilot_amp(cfg_pilot_amp_q),
    .step(cfg_step_q),
    .corrected(corrected),
    .load_valid(coef_in_valid_q && !coef_in_read_q),
    .load_index(coef_in_index_q),
    .load_data(coef_in_data_q),
    .coef_next(coef_next),
    .coef_changed(coef_changed)
  );

  // snapshot and read-back
  logic [COEF_SET_BITS-1:0] snapshot_q;
  logic read;
  logic read_valid_q;
  logic [COEF_BITS-1:0] read_data_q;
  logic coef_out_valid_q;
  logic [COEF_BITS-1:0] coef_out_data_q;
  logic snapshot_clk;
  logic read_clk;

  assign read = coef_in_valid_q && coef_in_read_q;

  xtc_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(!rst_q || coef_snap_q),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_q) begin
      snapshot_q <= '0;
    end else if (coef_snap_q) begin
      snapshot_q <= coef_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_valid_q <= 1'b0;
      coef_out_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read;
      coef_out_valid_q <= read_valid_q;
    end
  end

  xtc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read || read_valid_q),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read) begin
      read_data_q <= snapshot_q[COEF_BITS*coef_in_index_q +: COEF_BITS];
    end
    if (read_valid_q) begin
      coef_out_data_q <= read_data_q;
    end
  end

  assign coef_out_valid = coef_out_valid_q;
  assign coef_out_data = coef_out_data_q;

  // flags travel with their word, E5 to E8
  logic [FLAG_BITS-1:0] flags_q [4];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int stage = 0; stage < 4; stage++) begin
        flags_q[stage] <= '0;
      end
    end else begin
      flags_q[0] <= {own_pilot_q, own_sof_q, own_valid_q};
      for (int stage = 1; stage < 4; stage++) begin
        flags_q[stage] <= flags_q[stage-1];
      end
    end
  end

  // output register
  logic out_valid_q;
  logic out_sof_q;
  logic [LANES-1:0] out_pilot_q;
  logic [WORD_BITS-1:0] out_data_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      {out_pilot_q, out_sof_q, out_valid_q} <= '0;
    end else begin
      {out_pilot_q, out_sof_q, out_valid_q} <= flags_q[3];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_bypass_q) begin
      out_data_q <= own_delayed;
    end else begin
      out_data_q <= corrected;
    end
  end

  assign out_valid = out_valid_q;
  assign out_sof = out_sof_q;
  assign out_pilot = out_pilot_q;
  assign out_data = out_data_q;

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
