module xtc_pilot_sequencer (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic seq_valid,
  input  logic seq_sof,
  input  logic seq_pilot,
  output logic [31:0] pilot_ref,
  input  logic table_request,
  input  logic table_write,
  input  logic [7:0] table_entry,
  input  logic [31:0] table_wdata,
  output logic table_grant,
  output logic [31:0] table_rdata
);

  logic [7:0] next_entry_q;
  logic reference_read_q;

  logic reference_read;
  logic [7:0] reference_entry;
  logic [7:0] following_entry;
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [31:0] ram_rdata;

  // entry of the pilot entering the tiles; start-of-frame restarts at entry 0
  assign reference_read = seq_valid && seq_pilot;
  assign reference_entry = seq_sof ? 8'd0 : next_entry_q;

  // the increment is formed from the register alone, so the late sequencer inputs only select
  assign following_entry = next_entry_q + 8'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      next_entry_q <= '0;
      reference_read_q <= 1'b0;
    end else begin
      reference_read_q <= reference_read;
      if (seq_valid && seq_sof) begin
        next_entry_q <= {7'd0, seq_pilot};
      end else if (seq_valid && seq_pilot) begin
        next_entry_q <= following_entry;
      end
    end
  end

  // table port, the sequencer first
  assign table_grant = table_request && !reference_read;
  assign ram_enable = reference_read || table_grant;
  assign ram_write = table_grant && table_write;
  assign ram_address = reference_read ? reference_entry : table_entry;

  xtc_ram_256x32 u_table (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_enable),
    .we(ram_write),
    .addr(ram_address),
    .wdata(table_wdata),
    .rdata(ram_rdata)
  );

  // read data of a window access or of a write is kept off pilot_ref
  assign pilot_ref = ram_rdata & {32{reference_read_q}};
  assign table_rdata = ram_rdata;

endmodule
