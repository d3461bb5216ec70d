module xtc_deskew #(
  parameter int LANES = xtc_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [xtc_pkg::SUBCARRIERS-1:0] in_valid,
  input  logic [xtc_pkg::SUBCARRIERS-1:0] in_sof,
  input  logic [xtc_pkg::SUBCARRIERS-1:0][LANES-1:0] in_pilot,
  input  logic [xtc_pkg::SUBCARRIERS-1:0][xtc_pkg::SYMBOL_BITS*LANES-1:0] in_data,
  output logic [xtc_pkg::SUBCARRIERS-1:0] out_valid,
  output logic [xtc_pkg::SUBCARRIERS-1:0] out_sof,
  output logic [xtc_pkg::SUBCARRIERS-1:0][LANES-1:0] out_pilot,
  output logic [xtc_pkg::SUBCARRIERS-1:0][xtc_pkg::SYMBOL_BITS*LANES-1:0] out_data,
  output logic block,
  output logic status_aligned,
  output logic event_overflow,
  output logic event_misalign
);

  localparam int SUBCARRIERS = xtc_pkg::SUBCARRIERS;

  logic [SUBCARRIERS-1:0] hold;
  logic [SUBCARRIERS-1:0] overflow;
  logic read;
  logic restart;
  logic drop;
  logic aligned_q;

  logic [LANES-1:0][SUBCARRIERS-1:0] lane_pilot;
  logic [LANES-1:0] pilot_differ;
  logic sof_differ;
  logic mismatch;
  logic mismatch_q;
  logic overflow_q;

  // The common read, the overflow restart and the mismatch each pass
  // through the middle of the die and back to the columns in one cycle. A
  // restart for a mismatch overrides the read in the FIFOs, and the words of
  // that read and of the read before it are dropped at the output register.
  assign read = &hold;
  assign restart = (|overflow) & ~read;
  assign drop = mismatch | mismatch_q;

  for (genvar s = 0; s < SUBCARRIERS; s++) begin : gen_fifo
    xtc_deskew_fifo #(
      .LANES(LANES)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(in_valid[s]),
      .in_sof(in_sof[s]),
      .in_pilot(in_pilot[s]),
      .in_data(in_data[s]),
      .read(read),
      .restart(restart),
      .mismatch(mismatch),
      .drop(drop),
      .aligned(aligned_q),
      .hold(hold[s]),
      .overflow(overflow[s]),
      .out_valid(out_valid[s]),
      .out_sof(out_sof[s]),
      .out_pilot(out_pilot[s]),
      .out_data(out_data[s])
    );
  end

  // alignment
  always_ff @(posedge clk) begin
    if (!rst_n || restart || mismatch) begin
      aligned_q <= 1'b0;
    end else if (read) begin
      aligned_q <= 1'b1;
    end
  end

  // flags of the eight words
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    for (genvar s = 0; s < SUBCARRIERS; s++) begin : gen_word
      assign lane_pilot[l][s] = out_pilot[s][l];
    end
    assign pilot_differ[l] = (|lane_pilot[l]) & ~(&lane_pilot[l]);
  end

  assign sof_differ = (|out_sof) & ~(&out_sof);
  assign mismatch = sof_differ | (|pilot_differ);

  // The mismatched words are already in the feeder registers when the
  // registered mismatch gates them, and no word behind them is passed on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      mismatch_q <= mismatch;
      overflow_q <= restart;
    end
  end

  assign block = mismatch_q;
  assign status_aligned = aligned_q;
  assign event_overflow = overflow_q;
  assign event_misalign = mismatch_q;

endmodule
