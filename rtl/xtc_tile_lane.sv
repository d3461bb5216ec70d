module xtc_tile_lane (
  input  logic clk,
  input  logic [xtc_pkg::COEFS*xtc_pkg::COEF_BITS-1:0] coef,
  input  logic [xtc_pkg::SYMBOL_BITS-1:0] own,
  input  logic [xtc_pkg::SYMBOL_BITS-1:0] lo,
  input  logic [xtc_pkg::SYMBOL_BITS-1:0] hi,
  output logic [xtc_pkg::SYMBOL_BITS-1:0] own_delayed,
  output logic [xtc_pkg::SYMBOL_BITS-1:0] corrected
);

  localparam int COEFS = xtc_pkg::COEFS;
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

  // multiply, products cr*xi, ci*xq, cr*xq, ci*xi of each coefficient
  logic signed [11:0] product [COEFS][4];
  logic signed [11:0] product_q [COEFS][4];
  logic [SYMBOL_BITS-1:0] own_5_q;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int p = 0; p < 2; p++) begin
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
          product[4*n+2*p+q][0] = 12'(coef_real) * 12'(symbol_i);
          product[4*n+2*p+q][1] = 12'(coef_imag) * 12'(symbol_q);
          product[4*n+2*p+q][2] = 12'(coef_real) * 12'(symbol_q);
          product[4*n+2*p+q][3] = 12'(coef_imag) * 12'(symbol_i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    product_q <= product;
    own_5_q <= own;
  end

  // multiply, sum of the eight products of each part
  logic signed [14:0] sum [2][2];
  logic signed [14:0] sum_q [2][2];
  logic [SYMBOL_BITS-1:0] own_6_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sum[p][0] = '0;
      sum[p][1] = '0;
      for (int n = 0; n < 2; n++) begin
        for (int q = 0; q < 2; q++) begin
          sum[p][0] = sum[p][0] + 15'(product_q[4*n+2*p+q][0]) - 15'(product_q[4*n+2*p+q][1]);
          sum[p][1] = sum[p][1] + 15'(product_q[4*n+2*p+q][2]) + 15'(product_q[4*n+2*p+q][3]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= sum;
    own_6_q <= own_5_q;
  end

  // subtract from the own symbol
  logic signed [14:0] difference [2][2];
  logic signed [14:0] difference_q [2][2];
  logic [SYMBOL_BITS-1:0] own_7_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int part = 0; part < 2; part++) begin
        difference[p][part] = 15'($signed({own_6_q[12*p+6*part +: 6], 7'b0})) - sum_q[p][part];
      end
    end
  end

  always_ff @(posedge clk) begin
    difference_q <= difference;
    own_7_q <= own_6_q;
  end

  // round and saturate
  logic [SYMBOL_BITS-1:0] corrected_q;
  logic [SYMBOL_BITS-1:0] own_8_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int part = 0; part < 2; part++) begin
        corrected_q[12*p+6*part +: 6] <= round_saturate(difference_q[p][part]);
      end
    end
    own_8_q <= own_7_q;
  end

  assign corrected = corrected_q;
  assign own_delayed = own_8_q;

endmodule
