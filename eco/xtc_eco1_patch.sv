// Logic that release 1.1 adds to the top's 1.0 netlist. Its inputs are nets
// of that netlist, most of them the inverted outputs of its registers, and
// its outputs replace the data inputs of the registers whose next state
// changes. Equivalence proves the patched netlist against the 1.1 RTL.
module xtc_eco1_patch (
  input  logic clk,
  input  logic s_axi_aclk,
  input  logic s_axi_aresetn,
  input  logic s_axi_arvalid,
  input  logic [11:0] araddr_word,
  input  logic [11:0] awaddr_word,
  input  logic [1:0] port_state_n,
  input  logic read_ready_n,
  input  logic core_reset,
  input  logic request_valid_n,
  input  logic request_write_n,
  input  logic request_table_n,
  input  logic request_store_n,
  input  logic request_id_n,
  input  logic request_control_n,
  input  logic request_status_n,
  input  logic request_command_n,
  input  logic request_count_n,
  input  logic [3:0] request_wstrb_n,
  input  logic [15:0] request_wdata_n,
  input  logic pending_n,
  input  logic response_valid_n,
  input  logic [31:0] rdata_next,
  input  logic error_next,
  input  logic [7:0] adapt_next,
  input  logic [7:0] bypass_next,
  output logic [31:0] rdata_next_eco,
  output logic error_next_eco,
  output logic [7:0] adapt_next_eco,
  output logic [7:0] bypass_next_eco
);

  localparam logic [11:0] SUBCARRIER_WORD = 12'h005;

  logic request_subcarrier_q;
  logic [7:0] hold_q;
  logic [7:0] bypass_mask_q;

  logic read_accept;
  logic write_accept;
  logic [11:0] accept_index;
  logic take;
  logic window_access;
  logic register_done;
  logic register_known;
  logic subcarrier_read;
  logic subcarrier_write;

  // decode, beside the port's other request registers
  assign read_accept = (port_state_n == 2'b11) && !read_ready_n && s_axi_arvalid;
  assign write_accept = port_state_n == 2'b10;
  assign accept_index = read_accept ? araddr_word : awaddr_word;

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      request_subcarrier_q <= 1'b0;
    end else if (read_accept || write_accept) begin
      request_subcarrier_q <= accept_index == SUBCARRIER_WORD;
    end
  end

  // the core's take, as the register core forms it
  assign take = !request_valid_n && pending_n && response_valid_n;
  assign window_access = !(request_table_n && request_store_n) && (request_write_n || request_wstrb_n == 4'b0000);
  assign register_done = take && !window_access;
  assign register_known = !(request_id_n && request_control_n && request_status_n && request_command_n &&
                            request_count_n);

  // response: the register's value, and no error for its address
  assign subcarrier_read = register_done && request_subcarrier_q;
  assign rdata_next_eco = subcarrier_read ? {16'd0, bypass_mask_q, hold_q} : rdata_next;
  assign error_next_eco = error_next && !(subcarrier_read && !register_known);

  // SUBCARRIER_CONTROL
  assign subcarrier_write = take && !request_write_n && request_subcarrier_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_q <= '0;
      bypass_mask_q <= '0;
    end else if (subcarrier_write) begin
      if (!request_wstrb_n[0]) begin
        hold_q <= ~request_wdata_n[7:0];
      end
      if (!request_wstrb_n[1]) begin
        bypass_mask_q <= ~request_wdata_n[15:8];
      end
    end
  end

  // column configuration registers
  assign adapt_next_eco = adapt_next & ~hold_q;
  assign bypass_next_eco = bypass_next | bypass_mask_q;

endmodule
