module xtc_deskew_fifo #(
  parameter int LANES = xtc_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_sof,
  input  logic [LANES-1:0] in_pilot,
  input  logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] in_data,
  input  logic read,
  input  logic restart,
  input  logic mismatch,
  input  logic drop,
  input  logic aligned,
  output logic hold,
  output logic overflow,
  output logic out_valid,
  output logic out_sof,
  output logic [LANES-1:0] out_pilot,
  output logic [xtc_pkg::SYMBOL_BITS*LANES-1:0] out_data
);

  localparam int WORD_BITS = xtc_pkg::SYMBOL_BITS * LANES;
  localparam int ENTRY_BITS = WORD_BITS + LANES + 1;
  localparam int RAM_BITS = 64;
  localparam logic [5:0] FULL_COUNT = 6'd63;

  logic started_q;
  logic once_q;
  logic [5:0] write_pointer_q;
  logic [5:0] read_pointer_q;
  logic [5:0] count_q;

  logic accept;
  logic empty;
  logic full;
  logic spill;
  logic flush;
  logic idle;
  logic keep_sof;
  logic push_if_read;
  logic pop_if_read;
  logic push_if_idle;
  logic [5:0] count_if_read;
  logic [5:0] count_if_idle;
  logic [5:0] write_pointer_if_read;
  logic [5:0] write_pointer_if_idle;
  logic [5:0] read_pointer_if_read;

  logic [ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0] bypass_entry_q;
  logic [ENTRY_BITS-1:0] ram_entry;
  logic [RAM_BITS-1:0] ram_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [RAM_BITS-1:0] ram_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic from_ram_q;
  logic read_q;
  logic pass;

  logic out_valid_q;
  logic out_sof_q;
  logic [LANES-1:0] out_pilot_q;
  logic [WORD_BITS-1:0] out_data_q;

  // fifo control
  assign accept = in_valid & (started_q | in_sof);
  assign empty = count_q == '0;
  assign full = count_q == FULL_COUNT;
  assign hold = accept | ~empty;

  // The next state is formed for both outcomes of the common read and
  // chosen last, because the read decision crosses the die and arrives late.
  // A read of an empty FIFO takes the word from the input register, and a
  // word that arrives at a full FIFO without a read spills.
  assign push_if_read = accept & ~empty;
  assign pop_if_read = ~empty;
  assign count_if_read = count_q + 6'(push_if_read) - 6'(pop_if_read);
  assign write_pointer_if_read = write_pointer_q + 6'(push_if_read);
  assign read_pointer_if_read = read_pointer_q + 6'(pop_if_read);

  assign spill = accept & full;
  assign push_if_idle = accept & ~full;
  assign count_if_idle = count_q + 6'(push_if_idle);
  assign write_pointer_if_idle = write_pointer_q + 6'(push_if_idle);

  // A spill before the first alignment empties this FIFO alone, a second
  // one in a row or any spill while aligned restarts all eight.
  assign idle = ~read & ~restart & ~mismatch;
  assign flush = idle & spill & ~aligned & ~once_q;
  assign overflow = spill & (aligned | once_q);

  // The restart for a mismatch comes one edge after the mismatched words
  // reach the output register, so it keeps a start-of-frame word that is in
  // the input register, as if the FIFO had been armed at that earlier edge.
  // The word is written at the write pointer in this cycle anyway.
  assign keep_sof = in_valid & in_sof;

  always_ff @(posedge clk) begin
    if (!rst_n || restart || flush) begin
      started_q <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else if (mismatch) begin
      started_q <= keep_sof;
      write_pointer_q <= write_pointer_q + 6'(keep_sof);
      read_pointer_q <= write_pointer_q;
      count_q <= 6'(keep_sof);
    end else if (read) begin
      started_q <= 1'b1;
      write_pointer_q <= write_pointer_if_read;
      read_pointer_q <= read_pointer_if_read;
      count_q <= count_if_read;
    end else begin
      started_q <= started_q | accept;
      write_pointer_q <= write_pointer_if_idle;
      count_q <= count_if_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart || mismatch) begin
      once_q <= 1'b0;
    end else if (flush) begin
      once_q <= 1'b1;
    end
  end

  // The RAM is written with every accepted word and read at its head in
  // every cycle it holds one, so neither port waits for the decision of all
  // eight FIFOs, which crosses the die. The pointers move only on a push or
  // a pop. A word that is bypassed or dropped lands in the free entry at the
  // write pointer, which is never the head while the RAM holds a word.
  assign ram_write_data = RAM_BITS'({in_sof, in_pilot, in_data});

  xtc_regfile_64x64 u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .we(accept),
    .waddr(write_pointer_q),
    .wdata(ram_write_data),
    .re(~empty),
    .raddr(read_pointer_q),
    .rdata(ram_read_data)
  );

  assign ram_entry = ram_read_data[ENTRY_BITS-1:0];

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    from_ram_q <= ~empty;
    bypass_entry_q <= {in_sof, in_pilot, in_data};
  end

  // output register
  assign entry = from_ram_q ? ram_entry : bypass_entry_q;
  assign pass = read_q & ~drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_sof_q <= 1'b0;
      out_pilot_q <= '0;
    end else begin
      out_valid_q <= pass;
      out_sof_q <= pass & entry[ENTRY_BITS-1];
      out_pilot_q <= {LANES{pass}} & entry[WORD_BITS +: LANES];
    end
  end

  always_ff @(posedge clk) begin
    out_data_q <= entry[WORD_BITS-1:0];
  end

  assign out_valid = out_valid_q;
  assign out_sof = out_sof_q;
  assign out_pilot = out_pilot_q;
  assign out_data = out_data_q;

endmodule
