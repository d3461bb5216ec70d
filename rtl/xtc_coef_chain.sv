module xtc_coef_chain (
  input  logic clk,
  input  logic core_rst_n,
  input  logic send_valid,
  input  logic [2:0] send_tile,
  input  logic send_read,
  input  logic [2:0] send_index,
  input  logic [11:0] send_data,
  input  logic send_snap,
  output logic return_valid,
  output logic [11:0] return_data,
  output logic [7:0] coef_in_valid,
  output logic [7:0] coef_in_read,
  output logic [7:0][2:0] coef_in_index,
  output logic [7:0][11:0] coef_in_data,
  output logic [7:0] coef_snap,
  input  logic [7:0] coef_out_valid,
  input  logic [7:0][11:0] coef_out_data
);

  localparam int COLUMNS = xtc_pkg::SUBCARRIERS;

  // one stage per tile column, column 0 next to the west column
  logic chain_fwd_valid_q [COLUMNS-1];
  logic [2:0] chain_fwd_tile_q [COLUMNS-1];
  logic chain_fwd_hit_q [COLUMNS];
  logic chain_fwd_read_q [COLUMNS];
  logic [2:0] chain_fwd_index_q [COLUMNS];
  logic [11:0] chain_fwd_data_q [COLUMNS];
  logic chain_snap_q [COLUMNS];
  logic chain_back_valid_q [COLUMNS];
  logic [11:0] chain_back_data_q [COLUMNS];

  logic [COLUMNS-1:0] fwd_valid_in;
  logic [COLUMNS-1:0][2:0] fwd_tile_in;
  logic [COLUMNS-1:0] fwd_read_in;
  logic [COLUMNS-1:0][2:0] fwd_index_in;
  logic [COLUMNS-1:0][11:0] fwd_data_in;
  logic [COLUMNS-1:0] snap_in;

  assign fwd_valid_in[0] = send_valid;
  assign fwd_tile_in[0] = send_tile;
  assign fwd_read_in[0] = send_read;
  assign fwd_index_in[0] = send_index;
  assign fwd_data_in[0] = send_data;
  assign snap_in[0] = send_snap;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column

    if (column > 0) begin : g_link
      assign fwd_valid_in[column] = chain_fwd_valid_q[column-1];
      assign fwd_tile_in[column] = chain_fwd_tile_q[column-1];
      assign fwd_read_in[column] = chain_fwd_read_q[column-1];
      assign fwd_index_in[column] = chain_fwd_index_q[column-1];
      assign fwd_data_in[column] = chain_fwd_data_q[column-1];
      assign snap_in[column] = chain_snap_q[column-1];
    end

    // forward stage
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        chain_fwd_hit_q[column] <= 1'b0;
        chain_snap_q[column] <= 1'b0;
      end else begin
        chain_fwd_hit_q[column] <= fwd_valid_in[column] && (fwd_tile_in[column] == 3'(column));
        chain_snap_q[column] <= snap_in[column];
      end
    end

    always_ff @(posedge clk) begin
      chain_fwd_read_q[column] <= fwd_read_in[column];
      chain_fwd_index_q[column] <= fwd_index_in[column];
      chain_fwd_data_q[column] <= fwd_data_in[column];
    end

    if (column < COLUMNS - 1) begin : g_pass
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          chain_fwd_valid_q[column] <= 1'b0;
        end else begin
          chain_fwd_valid_q[column] <= fwd_valid_in[column];
        end
      end

      always_ff @(posedge clk) begin
        chain_fwd_tile_q[column] <= fwd_tile_in[column];
      end
    end

    // the strobe waits here until it has reached the last column, so every tile takes it at one edge
    if (column < COLUMNS - 1) begin : g_wait
      localparam int WAIT = COLUMNS - 1 - column;
      logic [WAIT-1:0] chain_snap_wait_q;

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          chain_snap_wait_q <= '0;
        end else begin
          chain_snap_wait_q[0] <= chain_snap_q[column];
          for (int stage = 1; stage < WAIT; stage++) begin
            chain_snap_wait_q[stage] <= chain_snap_wait_q[stage-1];
          end
        end
      end

      assign coef_snap[column] = chain_snap_wait_q[WAIT-1];
    end else begin : g_last
      assign coef_snap[column] = chain_snap_q[column];
    end

    assign coef_in_valid[column] = chain_fwd_hit_q[column];
    assign coef_in_read[column] = chain_fwd_read_q[column];
    assign coef_in_index[column] = chain_fwd_index_q[column];
    assign coef_in_data[column] = chain_fwd_data_q[column];

    // return stage; the store spaces its reads so that two tiles never answer into one stage together
    if (column < COLUMNS - 1) begin : g_return
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          chain_back_valid_q[column] <= 1'b0;
        end else begin
          chain_back_valid_q[column] <= coef_out_valid[column] || chain_back_valid_q[column+1];
        end
      end

      always_ff @(posedge clk) begin
        chain_back_data_q[column] <= coef_out_valid[column] ? coef_out_data[column] : chain_back_data_q[column+1];
      end
    end else begin : g_return_last
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          chain_back_valid_q[column] <= 1'b0;
        end else begin
          chain_back_valid_q[column] <= coef_out_valid[column];
        end
      end

      always_ff @(posedge clk) begin
        chain_back_data_q[column] <= coef_out_data[column];
      end
    end

  end

  assign return_valid = chain_back_valid_q[0];
  assign return_data = chain_back_data_q[0];

endmodule
