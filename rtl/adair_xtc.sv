module adair_xtc #(
  parameter int LANES = xtc_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [xtc_pkg::SUBCARRIERS-1:0] sym_in_valid,
  input  logic [xtc_pkg::SUBCARRIERS-1:0] sym_in_sof,
  input  logic [xtc_pkg::SUBCARRIERS*LANES-1:0] sym_in_pilot,
  input  logic [xtc_pkg::SUBCARRIERS*xtc_pkg::SYMBOL_BITS*LANES-1:0] sym_in_data,
  output logic [xtc_pkg::SUBCARRIERS-1:0] sym_out_valid,
  output logic [xtc_pkg::SUBCARRIERS-1:0] sym_out_sof,
  output logic [xtc_pkg::SUBCARRIERS*LANES-1:0] sym_out_pilot,
  output logic [xtc_pkg::SUBCARRIERS*xtc_pkg::SYMBOL_BITS*LANES-1:0] sym_out_data,
  input  logic tx_in_valid,
  input  logic [511:0] tx_in_data,
  output logic tx_out_valid,
  output logic [511:0] tx_out_data,
  input  logic s_axi_aclk,
  input  logic s_axi_aresetn,
  input  logic [13:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [xtc_pkg::SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [xtc_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int SUBCARRIERS = xtc_pkg::SUBCARRIERS;
  localparam int WORD_BITS = xtc_pkg::SYMBOL_BITS * LANES;
  localparam int TILE_CHAINS = xtc_pkg::TILE_CHAINS;

  // resets
  logic [SUBCARRIERS-1:0] column_rst_n;
  logic core_rst_n;

  // input registers
  logic [SUBCARRIERS-1:0] input_valid;
  logic [SUBCARRIERS-1:0] input_sof;
  logic [SUBCARRIERS-1:0][LANES-1:0] input_pilot;
  logic [SUBCARRIERS-1:0][WORD_BITS-1:0] input_data;

  // deskew
  logic [SUBCARRIERS-1:0] aligned_valid;
  logic [SUBCARRIERS-1:0] aligned_sof;
  logic [SUBCARRIERS-1:0][LANES-1:0] aligned_pilot;
  logic [SUBCARRIERS-1:0][WORD_BITS-1:0] aligned_data;
  logic block;
  logic status_aligned;
  logic event_overflow;
  logic event_misalign;
  logic event_dual_pilot;
  logic seq_valid;
  logic seq_sof;
  logic seq_pilot;

  // tile inputs
  logic [SUBCARRIERS-1:0] own_valid;
  logic [SUBCARRIERS-1:0] own_sof;
  logic [SUBCARRIERS-1:0][LANES-1:0] own_pilot;
  logic [SUBCARRIERS-1:0][WORD_BITS-1:0] own_data;
  logic [SUBCARRIERS-1:0][WORD_BITS-1:0] lo_data;
  logic [SUBCARRIERS-1:0][WORD_BITS-1:0] hi_data;
  logic [SUBCARRIERS-1:0][3:0] tile_pilot_ref;
  logic [SUBCARRIERS-1:0][2:0] tile_cfg_step;
  logic [SUBCARRIERS-1:0] tile_cfg_adapt;
  logic [SUBCARRIERS-1:0][5:0] tile_cfg_pilot_amp;
  logic [SUBCARRIERS-1:0] tile_cfg_bypass;

  // control
  logic [31:0] pilot_ref;
  logic [2:0] cfg_step;
  logic cfg_adapt;
  logic [5:0] cfg_pilot_amp;
  logic cfg_bypass;
  logic [SUBCARRIERS-1:0] cfg_hold;
  logic [SUBCARRIERS-1:0] cfg_bypass_mask;
  logic [SUBCARRIERS-1:0] coef_in_valid;
  logic [SUBCARRIERS-1:0] coef_in_read;
  logic [SUBCARRIERS-1:0][2:0] coef_in_index;
  logic [SUBCARRIERS-1:0][11:0] coef_in_data;
  logic [SUBCARRIERS-1:0] coef_snap;
  logic [SUBCARRIERS-1:0] coef_out_valid;
  logic [SUBCARRIERS-1:0][11:0] coef_out_data;

  xtc_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .column_rst_n(column_rst_n),
    .core_rst_n(core_rst_n)
  );

  xtc_pass_through u_pass_through (
    .clk(clk),
    .tx_in_valid(tx_in_valid),
    .tx_in_data(tx_in_data),
    .tx_out_valid(tx_out_valid),
    .tx_out_data(tx_out_data)
  );

  // input register and feeder of each column
  for (genvar s = 0; s < SUBCARRIERS; s++) begin : gen_column
    xtc_input_reg #(
      .LANES(LANES)
    ) u_input_reg (
      .clk(clk),
      .rst_n(rst_n),
      .column_rst_n(column_rst_n[s]),
      .sym_valid(sym_in_valid[s]),
      .sym_sof(sym_in_sof[s]),
      .sym_pilot(sym_in_pilot[s*LANES +: LANES]),
      .sym_data(sym_in_data[s*WORD_BITS +: WORD_BITS]),
      .valid(input_valid[s]),
      .sof(input_sof[s]),
      .pilot(input_pilot[s]),
      .data(input_data[s])
    );

    xtc_feeder #(
      .LANES(LANES)
    ) u_feeder (
      .clk(clk),
      .rst_n(core_rst_n),
      .block(block),
      .in_valid(aligned_valid[s]),
      .in_sof(aligned_sof[s]),
      .in_pilot(aligned_pilot[s]),
      .in_data(aligned_data[s]),
      .pilot_ref(pilot_ref[4*s +: 4]),
      .cfg_step(cfg_step),
      .cfg_adapt(cfg_adapt & ~cfg_hold[s]),
      .cfg_pilot_amp(cfg_pilot_amp),
      .cfg_bypass(cfg_bypass | cfg_bypass_mask[s]),
      .own_valid(own_valid[s]),
      .own_sof(own_sof[s]),
      .own_pilot(own_pilot[s]),
      .own_data(own_data[s]),
      .tile_pilot_ref(tile_pilot_ref[s]),
      .tile_cfg_step(tile_cfg_step[s]),
      .tile_cfg_adapt(tile_cfg_adapt[s]),
      .tile_cfg_pilot_amp(tile_cfg_pilot_amp[s]),
      .tile_cfg_bypass(tile_cfg_bypass[s])
    );

    // neighbor symbols, zero beyond the ends
    if (s == 0) begin : gen_lo_edge
      assign lo_data[s] = '0;
    end else begin : gen_lo
      assign lo_data[s] = own_data[s-1];
    end

    if (s == SUBCARRIERS - 1) begin : gen_hi_edge
      assign hi_data[s] = '0;
    end else begin : gen_hi
      assign hi_data[s] = own_data[s+1];
    end
  end

  xtc_deskew #(
    .LANES(LANES)
  ) u_deskew (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(input_valid),
    .in_sof(input_sof),
    .in_pilot(input_pilot),
    .in_data(input_data),
    .out_valid(aligned_valid),
    .out_sof(aligned_sof),
    .out_pilot(aligned_pilot),
    .out_data(aligned_data),
    .block(block),
    .status_aligned(status_aligned),
    .event_overflow(event_overflow),
    .event_misalign(event_misalign)
  );

  // the word entering the tiles, from subcarrier 0
  assign seq_valid = own_valid[0];
  assign seq_sof = own_valid[0] & own_sof[0];
  assign seq_pilot = own_valid[0] & (|own_pilot[0]);

  if (LANES > 1) begin : gen_dual_pilot
    assign event_dual_pilot = own_valid[0] & (&own_pilot[0]);
  end else begin : gen_single_lane
    assign event_dual_pilot = 1'b0;
  end

  for (genvar s = 0; s < SUBCARRIERS; s++) begin : gen_tile
    xtc_tile u_tile (
      .clk(clk),
      .rst_n(column_rst_n[s]),
      .own_valid(own_valid[s]),
      .own_sof(own_sof[s]),
      .own_pilot(own_pilot[s]),
      .own_data(own_data[s]),
      .lo_data(lo_data[s]),
      .hi_data(hi_data[s]),
      .pilot_ref(tile_pilot_ref[s]),
      .cfg_step(tile_cfg_step[s]),
      .cfg_adapt(tile_cfg_adapt[s]),
      .cfg_pilot_amp(tile_cfg_pilot_amp[s]),
      .cfg_bypass(tile_cfg_bypass[s]),
      .coef_in_valid(coef_in_valid[s]),
      .coef_in_read(coef_in_read[s]),
      .coef_in_index(coef_in_index[s]),
      .coef_in_data(coef_in_data[s]),
      .coef_snap(coef_snap[s]),
      .coef_out_valid(coef_out_valid[s]),
      .coef_out_data(coef_out_data[s]),
      .out_valid(sym_out_valid[s]),
      .out_sof(sym_out_sof[s]),
      .out_pilot(sym_out_pilot[s*LANES +: LANES]),
      .out_data(sym_out_data[s*WORD_BITS +: WORD_BITS]),
      .scan_en(scan_en),
      .scan_in(scan_in[s*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out(scan_out[s*TILE_CHAINS +: TILE_CHAINS])
    );
  end

  // top chains, not stitched yet
  assign scan_out[xtc_pkg::SCAN_CHAINS-1:SUBCARRIERS*TILE_CHAINS] = '0;

  xtc_control #(
    .LANES(LANES)
  ) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .status_aligned(status_aligned),
    .event_overflow(event_overflow),
    .event_misalign(event_misalign),
    .event_dual_pilot(event_dual_pilot),
    .seq_valid(seq_valid),
    .seq_sof(seq_sof),
    .seq_pilot(seq_pilot),
    .pilot_ref(pilot_ref),
    .cfg_step(cfg_step),
    .cfg_adapt(cfg_adapt),
    .cfg_pilot_amp(cfg_pilot_amp),
    .cfg_bypass(cfg_bypass),
    .cfg_hold(cfg_hold),
    .cfg_bypass_mask(cfg_bypass_mask),
    .coef_in_valid(coef_in_valid),
    .coef_in_read(coef_in_read),
    .coef_in_index(coef_in_index),
    .coef_in_data(coef_in_data),
    .coef_snap(coef_snap),
    .coef_out_valid(coef_out_valid),
    .coef_out_data(coef_out_data),
    .scan_en(scan_en)
  );

endmodule
