module xtc_regfile_64x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic we,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  logic re,
  input  logic [5:0] raddr,
  output logic [63:0] rdata
);

  logic write_enable;
  logic read_enable;

  // held off during scan shift
  assign write_enable = we & ~scan_en;
  assign read_enable = re & ~scan_en;

  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
