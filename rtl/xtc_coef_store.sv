module xtc_coef_store (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic command_start,
  input  logic command_snapshot,
  input  logic [4:0] command_set,
  output logic busy,
  input  logic window_request,
  input  logic window_write,
  input  logic [7:0] window_word,
  input  logic [1:0] window_part,
  input  logic [31:0] window_wdata,
  output logic window_grant,
  output logic [31:0] window_rdata,
  output logic send_valid,
  output logic [2:0] send_tile,
  output logic send_read,
  output logic [2:0] send_index,
  output logic [11:0] send_data,
  output logic send_snap,
  input  logic return_valid,
  input  logic [11:0] return_data
);

  import xtc_pkg::*;

  localparam int WORD_COEF_BITS = COEFS * COEF_BITS;
  localparam int HOLDING_BITS = 96;
  localparam int SENDS = SUBCARRIERS * COEFS;

  // the last load coefficient is sampled by tile 7 at this step, after its eight chain stages
  localparam logic [6:0] LOAD_END_STEP = 7'(SENDS + SUBCARRIERS);

  // reads start well after the strobe has reached every tile and the snapshot has been taken
  localparam logic [6:0] READ_FIRST_STEP = 7'(2 * SUBCARRIERS);
  localparam logic [6:0] READ_END_STEP = 7'(2 * SUBCARRIERS + SENDS);

  logic busy_q;
  logic snapshot_q;
  logic chain_data_q;
  logic [4:0] set_q;
  logic [6:0] step_q;
  logic load_send_q;
  logic [5:0] load_number_q;
  logic [5:0] arrival_q;
  logic [WORD_COEF_BITS-COEF_BITS-1:0] assembly_q;
  logic [2:0] holding_part_q;
  logic [HOLDING_BITS-1:0] holding_q;

  logic load_active;
  logic snapshot_active;
  logic load_issuing;
  logic load_read;
  logic load_done;
  logic snapshot_reading;
  logic [5:0] read_number;
  logic arrival;
  logic [5:0] arrival_following;
  logic word_complete;
  logic snapshot_done;
  logic step_running;
  logic holding_write;
  logic window_store;
  logic window_read;
  logic [2:0] engine_tile;
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  // command sequence
  assign load_active = busy_q && !snapshot_q;
  assign snapshot_active = busy_q && snapshot_q;
  assign load_issuing = load_active && !step_q[6];
  assign load_read = load_issuing && (step_q[2:0] == 3'd0);
  assign load_done = load_active && (step_q == LOAD_END_STEP);
  assign snapshot_reading = snapshot_active && (step_q >= READ_FIRST_STEP) && (step_q < READ_END_STEP);
  assign read_number = step_q[5:0] - READ_FIRST_STEP[5:0];
  assign arrival = snapshot_active && return_valid;
  assign arrival_following = arrival_q + 6'd1;
  assign word_complete = arrival && (arrival_q[2:0] == 3'd7);
  assign snapshot_done = word_complete && (arrival_q[5:3] == 3'd7);
  assign step_running = load_active || (snapshot_active && (step_q != READ_END_STEP));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
      snapshot_q <= 1'b0;
      chain_data_q <= 1'b0;
      set_q <= '0;
      step_q <= '0;
      arrival_q <= '0;
      load_send_q <= 1'b0;
      load_number_q <= '0;
    end else begin
      load_send_q <= load_issuing;
      load_number_q <= step_q[5:0];
      if (command_start) begin
        busy_q <= 1'b1;
        snapshot_q <= command_snapshot;
        chain_data_q <= command_snapshot;
        set_q <= command_set;
        step_q <= '0;
        arrival_q <= '0;
      end else begin
        if (load_done || snapshot_done) begin
          busy_q <= 1'b0;
          snapshot_q <= 1'b0;
          chain_data_q <= 1'b0;
        end
        if (step_running) begin
          step_q <= step_q + 7'd1;
        end
        if (arrival) begin
          arrival_q <= arrival_following;
        end
      end
    end
  end

  assign busy = busy_q;

  // snapshot words are gathered here and written with their eighth coefficient
  always_ff @(posedge clk) begin
    if (arrival) begin
      assembly_q <= {return_data, assembly_q[WORD_COEF_BITS-COEF_BITS-1:COEF_BITS]};
    end
  end

  // window accesses wait while a command runs
  assign window_grant = window_request && !busy_q;
  assign holding_write = window_grant && window_write && (window_part != 2'd3);
  assign window_store = window_grant && window_write && (window_part == 2'd3);
  assign window_read = window_grant && !window_write;

  // a holding write lands one edge after its grant, together with its response, since the port holds the data
  // until then
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      holding_part_q <= '0;
    end else begin
      for (int part = 0; part < 3; part++) begin
        holding_part_q[part] <= holding_write && (window_part == 2'(part));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      holding_q <= '0;
    end else begin
      for (int part = 0; part < 3; part++) begin
        if (holding_part_q[part]) begin
          holding_q[32*part +: 32] <= window_wdata;
        end
      end
    end
  end

  // store port
  assign engine_tile = snapshot_q ? arrival_q[5:3] : step_q[5:3];
  assign ram_enable = load_read || word_complete || window_read || window_store;
  assign ram_write = word_complete || window_store;
  assign ram_address = busy_q ? {set_q, engine_tile} : window_word;
  // chain_data_q copies snapshot_q and only selects the write data, which keeps the wide mux off the
  // command registers
  assign ram_wdata = chain_data_q ? {32'd0, return_data, assembly_q} : {window_wdata, holding_q};

  xtc_ram_256x128 u_store (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_enable),
    .we(ram_write),
    .addr(ram_address),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  assign window_rdata = ram_rdata[32*window_part +: 32];

  // to the chain
  assign send_valid = load_send_q || snapshot_reading;
  assign send_read = snapshot_q;
  assign send_tile = snapshot_q ? read_number[5:3] : load_number_q[5:3];
  assign send_index = snapshot_q ? read_number[2:0] : load_number_q[2:0];
  assign send_data = load_send_q ? ram_rdata[COEF_BITS*load_number_q[2:0] +: COEF_BITS] : '0;
  assign send_snap = snapshot_active && (step_q == 7'd0);

endmodule
