module xtc_control #(
  // the control unit does not depend on the lane count
  // verilator lint_off UNUSEDPARAM
  parameter int LANES = xtc_pkg::LANES
  // verilator lint_on UNUSEDPARAM
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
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
  input  logic status_aligned,
  input  logic event_overflow,
  input  logic event_misalign,
  input  logic event_dual_pilot,
  input  logic seq_valid,
  input  logic seq_sof,
  input  logic seq_pilot,
  output logic [31:0] pilot_ref,
  output logic [2:0] cfg_step,
  output logic cfg_adapt,
  output logic [5:0] cfg_pilot_amp,
  output logic cfg_bypass,
  output logic [7:0] cfg_hold,
  output logic [7:0] cfg_bypass_mask,
  output logic [7:0] coef_in_valid,
  output logic [7:0] coef_in_read,
  output logic [7:0][2:0] coef_in_index,
  output logic [7:0][11:0] coef_in_data,
  output logic [7:0] coef_snap,
  input  logic [7:0] coef_out_valid,
  input  logic [7:0][11:0] coef_out_data,
  input  logic scan_en
);

  logic core_flag;
  logic core_flag_seen;
  logic port_reset;
  logic request_valid;
  logic request_write;
  logic [9:0] request_index;
  logic request_id;
  logic request_control;
  logic request_status;
  logic request_command;
  logic request_count;
  logic request_subcarrier;
  logic request_table;
  logic request_store;
  logic [31:0] request_wdata;
  logic [3:0] request_wstrb;
  logic response_valid;
  logic response_error;
  logic [31:0] response_rdata;
  logic table_request;
  logic table_grant;
  logic [31:0] table_rdata;
  logic store_request;
  logic store_grant;
  logic [31:0] store_rdata;
  logic store_busy;
  logic command_start;
  logic command_snapshot;
  logic [4:0] command_set;
  logic send_valid;
  logic [2:0] send_tile;
  logic send_read;
  logic [2:0] send_index;
  logic [11:0] send_data;
  logic send_snap;
  logic return_valid;
  logic [11:0] return_data;

  xtc_axi_port u_axi_port (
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
    .rst_n(rst_n),
    .core_flag(core_flag),
    .core_flag_seen(core_flag_seen),
    .port_reset(port_reset),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_index(request_index),
    .request_id(request_id),
    .request_control(request_control),
    .request_status(request_status),
    .request_command(request_command),
    .request_count(request_count),
    .request_subcarrier(request_subcarrier),
    .request_table(request_table),
    .request_store(request_store),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

  xtc_register_core u_register_core (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .port_reset(port_reset),
    .core_flag_seen(core_flag_seen),
    .core_flag(core_flag),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_id(request_id),
    .request_control(request_control),
    .request_status(request_status),
    .request_command(request_command),
    .request_count(request_count),
    .request_subcarrier(request_subcarrier),
    .request_table(request_table),
    .request_store(request_store),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .status_aligned(status_aligned),
    .event_overflow(event_overflow),
    .event_misalign(event_misalign),
    .event_dual_pilot(event_dual_pilot),
    .cfg_step(cfg_step),
    .cfg_adapt(cfg_adapt),
    .cfg_pilot_amp(cfg_pilot_amp),
    .cfg_bypass(cfg_bypass),
    .cfg_hold(cfg_hold),
    .cfg_bypass_mask(cfg_bypass_mask),
    .table_request(table_request),
    .table_grant(table_grant),
    .table_rdata(table_rdata),
    .store_request(store_request),
    .store_grant(store_grant),
    .store_rdata(store_rdata),
    .store_busy(store_busy),
    .command_start(command_start),
    .command_snapshot(command_snapshot),
    .command_set(command_set)
  );

  xtc_pilot_sequencer u_pilot_sequencer (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .seq_valid(seq_valid),
    .seq_sof(seq_sof),
    .seq_pilot(seq_pilot),
    .pilot_ref(pilot_ref),
    .table_request(table_request),
    .table_write(request_write),
    .table_entry(request_index[7:0]),
    .table_wdata(request_wdata),
    .table_grant(table_grant),
    .table_rdata(table_rdata)
  );

  xtc_coef_store u_coef_store (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .command_start(command_start),
    .command_snapshot(command_snapshot),
    .command_set(command_set),
    .busy(store_busy),
    .window_request(store_request),
    .window_write(request_write),
    .window_word(request_index[9:2]),
    .window_part(request_index[1:0]),
    .window_wdata(request_wdata),
    .window_grant(store_grant),
    .window_rdata(store_rdata),
    .send_valid(send_valid),
    .send_tile(send_tile),
    .send_read(send_read),
    .send_index(send_index),
    .send_data(send_data),
    .send_snap(send_snap),
    .return_valid(return_valid),
    .return_data(return_data)
  );

  xtc_coef_chain u_coef_chain (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .send_valid(send_valid),
    .send_tile(send_tile),
    .send_read(send_read),
    .send_index(send_index),
    .send_data(send_data),
    .send_snap(send_snap),
    .return_valid(return_valid),
    .return_data(return_data),
    .coef_in_valid(coef_in_valid),
    .coef_in_read(coef_in_read),
    .coef_in_index(coef_in_index),
    .coef_in_data(coef_in_data),
    .coef_snap(coef_snap),
    .coef_out_valid(coef_out_valid),
    .coef_out_data(coef_out_data)
  );

endmodule
