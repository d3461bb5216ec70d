module xtc_axi_port
  import xtc_pkg::*;
(
  input  logic s_axi_aclk,
  input  logic s_axi_aresetn,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [AXI_DATA_BITS-1:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [AXI_DATA_BITS-1:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  input  logic rst_n,
  input  logic core_flag,
  output logic core_flag_seen,
  output logic port_reset,
  output logic request_valid,
  output logic request_write,
  output logic [9:0] request_index,
  output logic request_id,
  output logic request_control,
  output logic request_status,
  output logic request_command,
  output logic request_count,
  output logic request_subcarrier,
  output logic request_table,
  output logic request_store,
  output logic [31:0] request_wdata,
  output logic [3:0] request_wstrb,
  input  logic response_valid,
  input  logic response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WRITE,
    PORT_CORE,
    PORT_RESPOND
  } port_state_t;

  port_state_t state_q;
  logic read_ready_q;
  logic write_ready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic [1:0] response_code_q;
  logic [31:0] rdata_q;
  logic request_valid_q;
  logic request_write_q;
  logic [9:0] request_index_q;
  logic request_id_q;
  logic request_control_q;
  logic request_status_q;
  logic request_command_q;
  logic request_count_q;
  logic request_subcarrier_q;
  logic request_table_q;
  logic request_store_q;
  logic [31:0] request_wdata_q;
  logic [3:0] request_wstrb_q;
  logic flag_seen_q;
  logic port_reset_q;

  logic read_accept;
  logic write_accept;
  logic response_taken;
  logic write_waiting;
  logic port_free;
  logic open_read;
  logic open_write;
  logic core_answer;
  logic core_blocked;
  logic [11:0] accept_index;

  // SUBCARRIER_CONTROL, added in release 1.1
  localparam logic [13:0] ADDR_SUBCARRIER_CONTROL = 14'h0014;

  // a core reset closes the port from the edge that samples rst_n low, and then through the flag until the
  // port has taken it, so that no transfer is accepted after the logic behind it has been reset; the raw
  // reset only closes the readies and holds back the request, and the flag, set at the same edge, answers
  // the access with SLVERR one edge later, which keeps the late reset pin off the wide response registers
  assign core_blocked = core_flag || !rst_n;

  // handshakes
  assign read_accept = (state_q == PORT_IDLE) && read_ready_q && s_axi_arvalid;
  assign write_accept = (state_q == PORT_WRITE);
  assign response_taken = (bvalid_q && s_axi_bready) || (rvalid_q && s_axi_rready);
  assign core_answer = (state_q == PORT_CORE) && (core_flag || response_valid);

  // readiness of an idle port, reads first
  assign write_waiting = s_axi_awvalid && s_axi_wvalid && !s_axi_arvalid;
  assign port_free = ((state_q == PORT_IDLE) && !read_accept) || ((state_q == PORT_RESPOND) && response_taken);
  assign open_read = port_free && !core_blocked && !write_waiting;
  assign open_write = port_free && !core_blocked && write_waiting;

  // port reset seen by the core, and the core flag seen by the port
  always_ff @(posedge s_axi_aclk) begin
    port_reset_q <= !s_axi_aresetn;
    flag_seen_q <= core_flag;
  end

  // request to the core, decoded here where the address arrives early in the cycle
  assign accept_index = read_accept ? s_axi_araddr[AXI_ADDR_BITS-1:2] : s_axi_awaddr[AXI_ADDR_BITS-1:2];

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      request_write_q <= 1'b0;
      request_index_q <= '0;
      request_id_q <= 1'b0;
      request_control_q <= 1'b0;
      request_status_q <= 1'b0;
      request_command_q <= 1'b0;
      request_count_q <= 1'b0;
      request_subcarrier_q <= 1'b0;
      request_table_q <= 1'b0;
      request_store_q <= 1'b0;
    end else if (read_accept || write_accept) begin
      request_write_q <= write_accept;
      request_index_q <= accept_index[9:0];
      request_id_q <= accept_index == ADDR_ID[13:2];
      request_control_q <= accept_index == ADDR_CONTROL[13:2];
      request_status_q <= accept_index == ADDR_STATUS[13:2];
      request_command_q <= accept_index == ADDR_COMMAND[13:2];
      request_count_q <= accept_index == ADDR_DUAL_PILOT_COUNT[13:2];
      request_subcarrier_q <= accept_index == ADDR_SUBCARRIER_CONTROL[13:2];
      request_table_q <= accept_index[11:8] == PILOT_WINDOW_BASE[13:10];
      request_store_q <= accept_index[11:10] == COEF_WINDOW_BASE[13:12];
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (write_accept) begin
      request_wdata_q <= s_axi_wdata;
      request_wstrb_q <= s_axi_wstrb;
    end
  end

  // a request is a single s_axi_aclk cycle, so the core sees it at two clk edges and takes it at the first
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= (read_accept || write_accept) && !core_blocked;
    end
  end

  // port state
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      state_q <= PORT_IDLE;
      read_ready_q <= 1'b0;
      write_ready_q <= 1'b0;
    end else begin
      read_ready_q <= open_read;
      write_ready_q <= open_write;
      if (open_write) begin
        state_q <= PORT_WRITE;
      end else if (port_free) begin
        state_q <= PORT_IDLE;
      end else if (read_accept || write_accept) begin
        state_q <= core_flag ? PORT_RESPOND : PORT_CORE;
      end else if (core_answer) begin
        state_q <= PORT_RESPOND;
      end
    end
  end

  // responses; a core reset seen before the core answers turns the access into SLVERR
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      response_code_q <= RESP_OKAY;
      rdata_q <= '0;
    end else if (response_taken) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else if ((read_accept || write_accept) && core_flag) begin
      bvalid_q <= write_accept;
      rvalid_q <= read_accept;
      response_code_q <= RESP_SLVERR;
      rdata_q <= '0;
    end else if (core_answer) begin
      bvalid_q <= request_write_q;
      rvalid_q <= !request_write_q;
      response_code_q <= (core_flag || response_error) ? RESP_SLVERR : RESP_OKAY;
      if (!request_write_q) begin
        rdata_q <= core_flag ? '0 : response_rdata;
      end
    end
  end

  // outputs
  assign s_axi_arready = read_ready_q;
  assign s_axi_awready = write_ready_q;
  assign s_axi_wready = write_ready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = response_code_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = response_code_q;
  assign s_axi_rdata = rdata_q;

  // cleared through the port reset rather than at its own input, so that no register pin joins an AXI input
  // with a path from the clk domain
  assign core_flag_seen = flag_seen_q && !port_reset_q;
  assign port_reset = port_reset_q;
  assign request_valid = request_valid_q;
  assign request_write = request_write_q;
  assign request_index = request_index_q;
  assign request_id = request_id_q;
  assign request_control = request_control_q;
  assign request_status = request_status_q;
  assign request_command = request_command_q;
  assign request_count = request_count_q;
  assign request_subcarrier = request_subcarrier_q;
  assign request_table = request_table_q;
  assign request_store = request_store_q;
  assign request_wdata = request_wdata_q;
  assign request_wstrb = request_wstrb_q;

endmodule
