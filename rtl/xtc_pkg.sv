package xtc_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int SUBCARRIERS = 8;
  localparam int SYMBOL_BITS = 24;
  localparam int WORD_BITS = SYMBOL_BITS * LANES;

  // coefficients
  localparam int COEFS = 8;
  localparam int COEF_PART_BITS = 6;
  localparam int COEF_BITS = 2 * COEF_PART_BITS;
  localparam int ACC_BITS = 14;

  // scan
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 8;
  localparam int TOP_AXI_CHAINS = 1;
  localparam int SCAN_CHAINS = SUBCARRIERS * TILE_CHAINS + TOP_CLK_CHAINS + TOP_AXI_CHAINS;

  // register port
  localparam int AXI_ADDR_BITS = 14;
  localparam int AXI_DATA_BITS = 32;
  localparam logic [31:0] ID_VALUE = 32'h5854_4301;
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL = 14'h0004;
  localparam logic [13:0] ADDR_STATUS = 14'h0008;
  localparam logic [13:0] ADDR_COMMAND = 14'h000C;
  localparam logic [13:0] ADDR_DUAL_PILOT_COUNT = 14'h0010;
  localparam logic [13:0] PILOT_WINDOW_BASE = 14'h1000;
  localparam logic [13:0] COEF_WINDOW_BASE = 14'h2000;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_1040;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] COMMAND_LOAD = 2'd1;
  localparam logic [1:0] COMMAND_SNAPSHOT = 2'd2;

endpackage
