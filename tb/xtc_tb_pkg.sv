package xtc_tb_pkg;

  // sizes and register map
  localparam int LANES = 2;
  localparam int SCAN_CHAINS = 73;

  localparam bit [31:0] ID_VALUE = 32'h5854_4301;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_1040;
  localparam bit [31:0] CONTROL_MASK = 32'h0000_3F73;
  localparam bit [31:0] SUBCARRIER_MASK = 32'h0000_FFFF;

  localparam bit [13:0] ADDR_ID = 14'h0000;
  localparam bit [13:0] ADDR_CONTROL = 14'h0004;
  localparam bit [13:0] ADDR_STATUS = 14'h0008;
  localparam bit [13:0] ADDR_COMMAND = 14'h000C;
  localparam bit [13:0] ADDR_DUAL = 14'h0010;
  localparam bit [13:0] ADDR_SUBCARRIER = 14'h0014;
  localparam bit [13:0] PILOT_BASE = 14'h1000;
  localparam bit [13:0] COEF_BASE = 14'h2000;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam int STATUS_ALIGNED = 0;
  localparam int STATUS_OVERFLOW = 1;
  localparam int STATUS_MISALIGN = 2;
  localparam int STATUS_BUSY = 3;
  localparam int STATUS_REFUSED = 4;

  // one subcarrier's word as the deskew carries it
  typedef struct packed {
    bit valid;
    bit sof;
    bit [1:0] pilot;
    bit [47:0] data;
  } word_t;

  typedef enum int {
    REGION_REGISTER,
    REGION_PILOT,
    REGION_COEF,
    REGION_NONE
  } region_t;

  // errors, counted over the whole run
  int error_count = 0;
  string first_error = "";

  function automatic void note_error(string text);
    if (error_count == 0) first_error = text;
    error_count++;
    if (error_count <= 20) $display("ERROR %s", text);
  endfunction

  // arithmetic

  function automatic int rnd(int value, int shift);
    int half;
    if (shift <= 0) return value;
    half = 1 << (shift - 1);
    if (value >= 0) return (value + half) >>> shift;
    return -((-value + half) >>> shift);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sat6(int value);
    return clamp(value, -32, 31);
  endfunction

  function automatic int sat14(int value);
    return clamp(value, -8192, 8191);
  endfunction

  function automatic int field6(bit [5:0] bits);
    return int'($signed(bits));
  endfunction

  // symbol fields in the order XI, XQ, YI, YQ
  function automatic void unpack_symbol(bit [23:0] symbol, output int part [4]);
    for (int i = 0; i < 4; i++) part[i] = field6(symbol[6*i +: 6]);
  endfunction

  function automatic bit [23:0] pack_symbol(int part [4]);
    bit [23:0] symbol;
    for (int i = 0; i < 4; i++) symbol[6*i +: 6] = 6'(part[i]);
    return symbol;
  endfunction

  // coefficient j as {imaginary, real}
  function automatic int coef_re(bit [11:0] coef);
    return field6(coef[5:0]);
  endfunction

  function automatic int coef_im(bit [11:0] coef);
    return field6(coef[11:6]);
  endfunction

  function automatic bit [11:0] coef_from_acc(int acc_re, int acc_im);
    bit [11:0] coef;
    coef[5:0] = 6'(sat6(rnd(acc_re, 8)));
    coef[11:6] = 6'(sat6(rnd(acc_im, 8)));
    return coef;
  endfunction

  // corrected symbol of one lane
  function automatic bit [23:0] correct_symbol(bit [23:0] own, bit [23:0] lower, bit [23:0] upper,
                                               bit [95:0] coefs);
    int x_own [4];
    int x_lo [4];
    int x_hi [4];
    int y [4];
    unpack_symbol(own, x_own);
    unpack_symbol(lower, x_lo);
    unpack_symbol(upper, x_hi);
    for (int p = 0; p < 2; p++) begin
      int sum_re;
      int sum_im;
      sum_re = 0;
      sum_im = 0;
      for (int q = 0; q < 2; q++) begin
        bit [11:0] c_lo;
        bit [11:0] c_hi;
        c_lo = coefs[12*(2*p+q) +: 12];
        c_hi = coefs[12*(4+2*p+q) +: 12];
        sum_re += coef_re(c_lo) * x_lo[2*q] - coef_im(c_lo) * x_lo[2*q+1];
        sum_im += coef_re(c_lo) * x_lo[2*q+1] + coef_im(c_lo) * x_lo[2*q];
        sum_re += coef_re(c_hi) * x_hi[2*q] - coef_im(c_hi) * x_hi[2*q+1];
        sum_im += coef_re(c_hi) * x_hi[2*q+1] + coef_im(c_hi) * x_hi[2*q];
      end
      y[2*p] = sat6(rnd(128 * x_own[2*p] - sum_re, 7));
      y[2*p+1] = sat6(rnd(128 * x_own[2*p+1] - sum_im, 7));
    end
    return pack_symbol(y);
  endfunction

  function automatic bit [47:0] correct_word(bit [47:0] own, bit [47:0] lower, bit [47:0] upper,
                                             bit [95:0] coefs, bit bypass);
    bit [47:0] result;
    if (bypass) return own;
    for (int l = 0; l < LANES; l++)
      result[24*l +: 24] = correct_symbol(own[24*l +: 24], lower[24*l +: 24], upper[24*l +: 24], coefs);
    return result;
  endfunction

  function automatic int lms_scale(int product, int step_k);
    if (step_k == 4) return 2 * product;
    if (step_k == 5) return product;
    return rnd(product, step_k - 5);
  endfunction

  // increments of the 16 accumulators (j, then real and imaginary) for one pilot
  function automatic void lms_delta(bit [23:0] corrected, bit [23:0] lower, bit [23:0] upper,
                                    bit [3:0] reference, int amplitude, int step_k,
                                    output int delta [16]);
    int y [4];
    int x_lo [4];
    int x_hi [4];
    int error [4];
    unpack_symbol(corrected, y);
    unpack_symbol(lower, x_lo);
    unpack_symbol(upper, x_hi);
    for (int i = 0; i < 4; i++) error[i] = y[i] - (reference[i] ? -amplitude : amplitude);
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 2; q++) begin
        int j_lo;
        int j_hi;
        j_lo = 2*p + q;
        j_hi = 4 + 2*p + q;
        delta[2*j_lo] = lms_scale(error[2*p] * x_lo[2*q] + error[2*p+1] * x_lo[2*q+1], step_k);
        delta[2*j_lo+1] = lms_scale(error[2*p+1] * x_lo[2*q] - error[2*p] * x_lo[2*q+1], step_k);
        delta[2*j_hi] = lms_scale(error[2*p] * x_hi[2*q] + error[2*p+1] * x_hi[2*q+1], step_k);
        delta[2*j_hi+1] = lms_scale(error[2*p+1] * x_hi[2*q] - error[2*p] * x_hi[2*q+1], step_k);
      end
    end
  endfunction

  // register map

  function automatic region_t region_of(bit [13:0] address);
    if (address >= PILOT_BASE && address < PILOT_BASE + 14'h0400) return REGION_PILOT;
    if (address >= COEF_BASE && address < COEF_BASE + 14'h1000) return REGION_COEF;
    case ({address[13:2], 2'b00})
      ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_COMMAND, ADDR_DUAL, ADDR_SUBCARRIER: return REGION_REGISTER;
      default: return REGION_NONE;
    endcase
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
    bit [31:0] mask;
    for (int b = 0; b < 4; b++) mask[8*b +: 8] = {8{strobe[b]}};
    return mask;
  endfunction

  // stimulus numbers

  function automatic int unsigned mix32(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb_352d;
    value ^= value >> 15;
    value *= 32'h846c_a68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic int unsigned hash4(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    return mix32(mix32(mix32(mix32(a) ^ b) ^ c) ^ d);
  endfunction

endpackage
