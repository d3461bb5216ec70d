module xtc_tile_lane (
  input  logic clk,
  input  logic [xtc_pkg::COEFS*xtc_pkg::COEF_BITS-1:0] coef,
  input  logic [xtc_pkg::SYMBOL_BITS-1:0] own,
  input  logic [xtc_pkg::SYMBOL_BITS-1:0] lo,
  input  logic [xtc_pkg::SYMBOL_BITS-1:0] hi,
  output logic [xtc_pkg::SYMBOL_BITS-1:0] own_delayed,
  output logic [xtc_pkg::SYMBOL_BITS-1:0] corrected
);

  localparam int SYMBOL_BITS = xtc_pkg::SYMBOL_BITS;

  function automatic logic signed [5:0] round_saturate(input logic signed [14:0] value);
    logic signed [15:0] biased;
    logic signed [8:0] quotient;
    biased = 16'(value) + 16'(value < 0 ? 63 : 64);
    quotient = 9'(biased >>> 7);
    if (quotient > 9'sd31) begin
      return 6'sd31;
    end
    if (quotient < -9'sd32) begin
      return -6'sd32;
    end
    return 6'(quotient);
  endfunction

  // multiply, complex products of one neighbor's two symbols summed
  // Each term lies within +-4096, so 14 bits hold it and the later
  // sums in 15 bits are exact.
  logic signed [13:0] term [2][2][2];
  logic signed [13:0] term_q [2][2][2];
  logic [SYMBOL_BITS-1:0] own_5_q;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int p = 0; p < 2; p++) begin
        term[p][0][n] = '0;
        term[p][1][n] = '0;
        for (int q = 0; q < 2; q++) begin
          logic [SYMBOL_BITS-1:0] symbol;
          logic signed [5:0] coef_real;
          logic signed [5:0] coef_imag;
          logic signed [5:0] symbol_i;
          logic signed [5:0] symbol_q;
          symbol = (n == 0) ? lo : hi;
          coef_real = $signed(coef[12*(4*n+2*p+q) +: 6]);
          coef_imag = $signed(coef[12*(4*n+2*p+q)+6 +: 6]);
          symbol_i = $signed(symbol[12*q +: 6]);
          symbol_q = $signed(symbol[12*q+6 +: 6]);
          term[p][0][n] = term[p][0][n] + 14'(coef_real) * 14'(symbol_i) - 14'(coef_imag) * 14'(symbol_q);
          term[p][1][n] = term[p][1][n] + 14'(coef_real) * 14'(symbol_q) + 14'(coef_imag) * 14'(symbol_i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    term_q <= term;
    own_5_q <= own;
  end

  // subtract both neighbors' terms from the own symbol
  logic signed [14:0] difference [2][2];
  logic signed [14:0] difference_q [2][2];
  logic [SYMBOL_BITS-1:0] own_6_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int part = 0; part < 2; part++) begin
        difference[p][part] = 15'($signed({own_5_q[12*p+6*part +: 6], 7'b0})) - 15'(term_q[p][part][0]) - 15'(term_q[p][part][1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    difference_q <= difference;
    own_6_q <= own_5_q;
  end

  // round and saturate
  logic [SYMBOL_BITS-1:0] rounded_q;
  logic [SYMBOL_BITS-1:0] own_7_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int part = 0; part < 2; part++) begin
        rounded_q[12*p+6*part +: 6] <= round_saturate(difference_q[p][part]);
      end
    end
    own_7_q <= own_6_q;
  end

  // output stage
  // The stage only delays, and sits at the narrowest point of the sum so
  // that the lane keeps its latency with the fewest registers.
  logic [SYMBOL_BITS-1:0] corrected_q;
  logic [SYMBOL_BITS-1:0] own_8_q;

  always_ff @(posedge clk) begin
    corrected_q <= rounded_q;
    own_8_q <= own_7_q;
  end

  assign corrected = corrected_q;
  assign own_delayed = own_8_q;

endmodule
