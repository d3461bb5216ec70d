module fakeregfile_64x64 (
  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic collision;

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ($isunknown(waddr_in)) begin
        for (int entry = 0; entry < 64; entry++) begin
          memory[entry] <= 'x;
        end
      end else if (wen_in === 1'b1) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        memory[waddr_in] <= 'x;
      end
    end
  end

  // The macro promises nothing for a read of the address being written, so
  // that read returns X. Both ports are taken to run on one clock, as they
  // do in this design.
  assign collision = (wen_in !== 1'b0) && ($isunknown(waddr_in) || waddr_in == raddr_in);

  // read port, data held until the next read
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || $isunknown(raddr_in) || collision) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
