module xtc_tile_lms #(
  parameter int LANES = xtc_pkg::LANES
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic pilot_start,
  input  logic [LANES-1:0] pilot_lane,
  input  logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] lo,
  input  logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] hi,
  input  logic [3:0] pilot_ref,
  input  logic [5:0] pilot_amp,
  input  logic [2:0] step,
  input  logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] corrected,
  input  logic load_valid,
  input  logic [2:0] load_index,
  input  logic [xtc_pkg::COEF_BITS-1:0] load_data,
  output logic [xtc_pkg::COEFS*xtc_pkg::COEF_BITS-1:0] coef_next,
  output logic coef_changed
);

  localparam int COEFS = xtc_pkg::COEFS;
  localparam int SYMBOL_BITS = xtc_pkg::SYMBOL_BITS;
  localparam int STAGES = 8;

  function automatic logic signed [14:0] scale(input logic signed [13:0] value, input logic [2:0] exponent);
    logic signed [14:0] biased;
    case (exponent)
      3'd0: begin
        return 15'(value) <<< 1;
      end
      3'd1: begin
        return 15'(value);
      end
      default: begin
        biased = 15'(value) + (15'sd1 <<< (exponent - 3'd2)) - 15'(value < 0);
        return biased >>> (exponent - 3'd1);
      end
    endcase
  endfunction

  function automatic logic signed [13:0] saturate14(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      return 14'sd8191;
    end
    if (value < -16'sd8192) begin
      return -14'sd8192;
    end
    return 14'(value);
  endfunction

  function automatic logic signed [5:0] round_saturate(input logic signed [13:0] value);
    logic signed [14:0] biased;
    logic signed [6:0] quotient;
    biased = 15'(value) + 15'(value < 0 ? 127 : 128);
    quotient = 7'(biased >>> 8);
    if (quotient > 7'sd31) begin
      return 6'sd31;
    end
    if (quotient < -7'sd32) begin
      return -6'sd32;
    end
    return 6'(quotient);
  endfunction

  // stage valids
  logic [STAGES:1] pilot_valid_q;
  logic [STAGES:1] stage_enable;

  assign stage_enable = {pilot_valid_q[STAGES-1:1], pilot_start};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pilot_valid_q <= '0;
    end else begin
      pilot_valid_q <= stage_enable;
    end
  end

  // stage clock gates
  // The stage registers below have no enable of their own. Each loads only
  // when its predecessor held a pilot, and nothing reads it in other cycles.
  logic [STAGES:1] stage_clk;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : gates
    xtc_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // neighbor symbols of the pilot lane
  logic [2*SYMBOL_BITS-1:0] selected;
  logic [2*SYMBOL_BITS-1:0] neighbor_1_q;
  logic [2*SYMBOL_BITS-1:0] neighbor_2_q;
  logic [2*SYMBOL_BITS-1:0] neighbor_3_q;
  logic [2*SYMBOL_BITS-1:0] neighbor_4_q;
  logic [2*SYMBOL_BITS-1:0] neighbor_5_q;
  logic [LANES-1:0] lane_1_q;
  logic [LANES-1:0] lane_2_q;
  logic [LANES-1:0] lane_3_q;
  logic [LANES-1:0] lane_4_q;
  logic [3:0] reference_3_q;
  logic [3:0] reference_4_q;

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pilot_lane[lane]) begin
        selected = {hi[SYMBOL_BITS*lane +: SYMBOL_BITS], lo[SYMBOL_BITS*lane +: SYMBOL_BITS]};
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    neighbor_1_q <= selected;
    lane_1_q <= pilot_lane;
  end

  always_ff @(posedge stage_clk[2]) begin
    neighbor_2_q <= neighbor_1_q;
    lane_2_q <= lane_1_q;
  end

  always_ff @(posedge stage_clk[3]) begin
    neighbor_3_q <= neighbor_2_q;
    lane_3_q <= lane_2_q;
    reference_3_q <= pilot_ref;
  end

  always_ff @(posedge stage_clk[4]) begin
    neighbor_4_q <= neighbor_3_q;
    lane_4_q <= lane_3_q;
    reference_4_q <= reference_3_q;
  end

  // error against the pilot reference
  logic [SYMBOL_BITS-1:0] pilot_symbol;
  logic signed [7:0] amplitude;
  logic signed [7:0] error [2][2];
  logic signed [7:0] error_5_q [2][2];

  assign amplitude = $signed({2'b00, pilot_amp});

  always_comb begin
    pilot_symbol = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_4_q[lane]) begin
        pilot_symbol = corrected[SYMBOL_BITS*lane +: SYMBOL_BITS];
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [7:0] reference;
        reference = reference_4_q[2*p+part] ? -amplitude : amplitude;
        error[p][part] = 8'($signed(pilot_symbol[12*p+6*part +: 6])) - reference;
      end
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    neighbor_5_q <= neighbor_4_q;
    error_5_q <= error;
  end

  // error times the conjugate symbol, products ei*xi, eq*xq, eq*xi, ei*xq
  // The error is at least -95, so every product fits 13 bits.
  logic signed [12:0] partial [COEFS][4];
  logic signed [12:0] partial_6_q [COEFS][4];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 2; q++) begin
          logic signed [5:0] symbol_i;
          logic signed [5:0] symbol_q;
          symbol_i = $signed(neighbor_5_q[SYMBOL_BITS*n+12*q +: 6]);
          symbol_q = $signed(neighbor_5_q[SYMBOL_BITS*n+12*q+6 +: 6]);
          partial[4*n+2*p+q][0] = 13'(error_5_q[p][0]) * 13'(symbol_i);
          partial[4*n+2*p+q][1] = 13'(error_5_q[p][1]) * 13'(symbol_q);
          partial[4*n+2*p+q][2] = 13'(error_5_q[p][1]) * 13'(symbol_i);
          partial[4*n+2*p+q][3] = 13'(error_5_q[p][0]) * 13'(symbol_q);
        end
      end
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    partial_6_q <= partial;
  end

  // complex product
  logic signed [13:0] product [COEFS][2];
  logic signed [13:0] product_7_q [COEFS][2];

  always_comb begin
    for (int j = 0; j < COEFS; j++) begin
      product[j][0] = 14'(partial_6_q[j][0]) + 14'(partial_6_q[j][1]);
      product[j][1] = 14'(partial_6_q[j][2]) - 14'(partial_6_q[j][3]);
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    product_7_q <= product;
  end

  // step size
  logic signed [14:0] delta [COEFS][2];
  logic signed [14:0] delta_8_q [COEFS][2];

  always_comb begin
    for (int j = 0; j < COEFS; j++) begin
      delta[j][0] = scale(product_7_q[j][0], step);
      delta[j][1] = scale(product_7_q[j][1], step);
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    delta_8_q <= delta;
  end

  // accumulators
  // A load sets hold_q, and the coefficient then skips the next eight
  // updates, which belong to pilots sampled no later than the load.
  logic signed [13:0] accumulator_q [COEFS][2];
  logic [3:0] hold_q [COEFS];
  logic accumulator_enable;
  logic accumulator_clk;

  assign accumulator_enable = !reset_n || load_valid || pilot_valid_q[STAGES];

  xtc_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(accumulator_enable),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (!reset_n) begin
      for (int j = 0; j < COEFS; j++) begin
        accumulator_q[j][0] <= '0;
        accumulator_q[j][1] <= '0;
      end
    end else begin
      for (int j = 0; j < COEFS; j++) begin
        if (load_valid && load_index == 3'(j)) begin
          accumulator_q[j][0] <= $signed({load_data[5:0], 8'b0});
          accumulator_q[j][1] <= $signed({load_data[11:6], 8'b0});
        end else if (pilot_valid_q[STAGES] && hold_q[j] == 4'd0) begin
          accumulator_q[j][0] <= saturate14(16'(accumulator_q[j][0]) + 16'(delta_8_q[j][0]));
          accumulator_q[j][1] <= saturate14(16'(accumulator_q[j][1]) + 16'(delta_8_q[j][1]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int j = 0; j < COEFS; j++) begin
        hold_q[j] <= '0;
      end
    end else begin
      for (int j = 0; j < COEFS; j++) begin
        if (load_valid && load_index == 3'(j)) begin
          hold_q[j] <= 4'd8;
        end else if (hold_q[j] != 4'd0) begin
          hold_q[j] <= hold_q[j] - 4'd1;
        end
      end
    end
  end

  // The accumulators hold in every cycle that their gate is closed, so the
  // coefficients can change only in the cycle after it was open.
  logic coef_changed_q;

  always_ff @(posedge clk) begin
    coef_changed_q <= accumulator_enable;
  end

  assign coef_changed = coef_changed_q;

  // coefficients from the accumulators
  always_comb begin
    for (int j = 0; j < COEFS; j++) begin
      coef_next[12*j +: 6] = round_saturate(accumulator_q[j][0]);
      coef_next[12*j+6 +: 6] = round_saturate(accumulator_q[j][1]);
    end
  end

endmodule
