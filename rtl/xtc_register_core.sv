module xtc_register_core (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic port_reset,
  input  logic core_flag_seen,
  output logic core_flag,
  input  logic request_valid,
  input  logic request_write,
  input  logic request_id,
  input  logic request_control,
  input  logic request_status,
  input  logic request_command,
  input  logic request_count,
  input  logic request_subcarrier,
  input  logic request_table,
  input  logic request_store,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] request_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0] request_wstrb,
  output logic response_valid,
  output logic response_error,
  output logic [31:0] response_rdata,
  input  logic status_aligned,
  input  logic event_overflow,
  input  logic event_misalign,
  input  logic event_dual_pilot,
  output logic [2:0] cfg_step,
  output logic cfg_adapt,
  output logic [5:0] cfg_pilot_amp,
  output logic cfg_bypass,
  output logic [7:0] cfg_hold,
  output logic [7:0] cfg_bypass_mask,
  output logic table_request,
  input  logic table_grant,
  input  logic [31:0] table_rdata,
  output logic store_request,
  input  logic store_grant,
  input  logic [31:0] store_rdata,
  input  logic store_busy,
  output logic command_start,
  output logic command_snapshot,
  output logic [4:0] command_set
);

  import xtc_pkg::*;

  logic core_flag_q;
  logic pending_q;
  logic accessed_q;
  logic response_valid_q;
  logic response_again_q;
  logic response_error_q;
  logic [31:0] response_rdata_q;
  logic adapt_q;
  logic bypass_q;
  logic [2:0] step_q;
  logic [5:0] amplitude_q;
  logic overflow_q;
  logic misalign_q;
  logic refused_q;
  logic count_clear_q;
  logic dual_pilot_q;
  logic [15:0] count_q;
  logic [7:0] hold_q;
  logic [7:0] bypass_mask_q;

  logic register_known;
  logic window_access;
  logic take;
  logic register_done;
  logic window_active;
  logic access_enabled;
  logic respond;
  logic register_write;
  logic command_write;
  logic command_known;
  logic command_refused;
  logic register_error;
  logic [31:0] control_value;
  logic [31:0] status_value;
  logic [31:0] register_rdata;
  logic [31:0] register_rdata_flagged;
  logic [31:0] window_rdata;
  logic [15:0] count_following;

  // core reset flag, held until the port has seen it
  always_ff @(posedge clk) begin
    core_flag_q <= !rst_n || (core_flag_q && !core_flag_seen);
  end

  assign core_flag = core_flag_q;

  // address decode
  assign register_known = request_id || request_control || request_status || request_command || request_count ||
                          request_subcarrier;
  assign window_access = (request_table || request_store) && (!request_write || (&request_wstrb));

  // access sequence: registers answer at the take, windows once their SRAM has been accessed
  assign take = request_valid && !pending_q && !response_valid_q;
  assign register_done = take && !window_access;
  assign window_active = (take && window_access) || (pending_q && !accessed_q);
  assign access_enabled = core_rst_n && !port_reset;
  assign table_request = window_active && request_table && access_enabled;
  assign store_request = window_active && request_store && access_enabled;
  assign respond = register_done || accessed_q;

  // a response is held for two clk cycles, so exactly one s_axi_aclk edge samples it
  always_ff @(posedge clk) begin
    if (!core_rst_n || port_reset) begin
      pending_q <= 1'b0;
      accessed_q <= 1'b0;
      response_valid_q <= 1'b0;
      response_again_q <= 1'b0;
    end else begin
      pending_q <= (take && window_access) || (pending_q && !accessed_q);
      accessed_q <= table_grant || store_grant;
      response_again_q <= respond;
      response_valid_q <= respond || response_again_q;
    end
  end

  // commands
  assign register_write = take && request_write;
  assign command_write = register_write && request_command;
  assign command_known = (request_wdata[1:0] == COMMAND_LOAD) || (request_wdata[1:0] == COMMAND_SNAPSHOT);
  assign command_refused = command_write && (!command_known || store_busy);
  assign command_start = command_write && command_known && !store_busy;
  assign command_snapshot = request_wdata[1:0] == COMMAND_SNAPSHOT;
  assign command_set = request_wdata[12:8];

  assign register_error = (!register_known && !window_access) || command_refused;

  // response
  assign control_value = {18'd0, amplitude_q, 1'b0, step_q, 2'b00, bypass_q, adapt_q};
  assign status_value = {28'd0, store_busy, misalign_q, overflow_q, status_aligned};

  always_comb begin
    register_rdata = '0;
    if (request_id) begin
      register_rdata = ID_VALUE;
    end
    if (request_control) begin
      register_rdata = control_value;
    end
    if (request_status) begin
      register_rdata = status_value;
    end
    if (request_count) begin
      register_rdata = {16'd0, count_q};
    end
    if (request_subcarrier) begin
      register_rdata = {16'd0, bypass_mask_q, hold_q};
    end
  end

  // REFUSED joins the read data after the selection above
  assign register_rdata_flagged = register_rdata | {27'd0, request_status && refused_q, 4'd0};

  assign window_rdata = request_table ? table_rdata : store_rdata;

  always_ff @(posedge clk) begin
    if (respond) begin
      response_error_q <= register_done && register_error;
      response_rdata_q <= register_done ? register_rdata_flagged : window_rdata;
    end
  end

  assign response_valid = response_valid_q;
  assign response_error = response_error_q;
  assign response_rdata = response_rdata_q;

  // control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      adapt_q <= CONTROL_RESET[0];
      bypass_q <= CONTROL_RESET[1];
      step_q <= CONTROL_RESET[6:4];
      amplitude_q <= CONTROL_RESET[13:8];
    end else if (register_write && request_control) begin
      if (request_wstrb[0]) begin
        adapt_q <= request_wdata[0];
        bypass_q <= request_wdata[1];
        step_q <= request_wdata[6:4];
      end
      if (request_wstrb[1]) begin
        amplitude_q <= request_wdata[13:8];
      end
    end
  end

  assign cfg_adapt = adapt_q;
  assign cfg_bypass = bypass_q;
  assign cfg_step = step_q;
  assign cfg_pilot_amp = amplitude_q;

  // SUBCARRIER_CONTROL: adaptation hold and bypass of each tile, written like CONTROL
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold_q <= '0;
      bypass_mask_q <= '0;
    end else if (register_write && request_subcarrier) begin
      if (request_wstrb[0]) begin
        hold_q <= request_wdata[7:0];
      end
      if (request_wstrb[1]) begin
        bypass_mask_q <= request_wdata[15:8];
      end
    end
  end

  assign cfg_hold = hold_q;
  assign cfg_bypass_mask = bypass_mask_q;

  // status; an event in the cycle of a clearing write stays set
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      overflow_q <= 1'b0;
      misalign_q <= 1'b0;
    end else begin
      overflow_q <= event_overflow || (overflow_q && !(register_write && request_status && request_wdata[1]));
      misalign_q <= event_misalign || (misalign_q && !(register_write && request_status && request_wdata[2]));
    end
  end

  // refused command, set where its SLVERR is registered
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      refused_q <= 1'b0;
    end else begin
      refused_q <= (register_done && command_refused) ||
                   (refused_q && !(register_write && request_status && request_wdata[4]));
    end
  end

  // dual pilot count; a write clears it at the edge after it executes, and a count falling on that edge is
  // lost, which keeps the decode away from the adder
  assign count_following = count_q + 16'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_clear_q <= 1'b0;
      dual_pilot_q <= 1'b0;
      count_q <= '0;
    end else begin
      count_clear_q <= register_write && request_count;
      dual_pilot_q <= event_dual_pilot;
      if (count_clear_q) begin
        count_q <= '0;
      end else if (dual_pilot_q && !(&count_q)) begin
        count_q <= count_following;
      end
    end
  end

endmodule
