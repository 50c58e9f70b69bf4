// SRAM wrapper
module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .wdata_in  (wdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
