// Record queue SRAM wrapper, 128 x 64
module rex_sram_128x64 (
  input  logic        clk,
  input  logic        bist_select,
  input  logic        func_we,
  input  logic [6:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_re,
  input  logic [6:0]  func_raddr,
  input  logic        bist_we,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_re,
  input  logic [6:0]  bist_raddr,
  output logic [63:0] rdata
);

  logic we;
  logic [6:0] waddr;
  logic [63:0] wdata;
  logic re;
  logic [6:0] raddr;

  // select the BIST or the functional ports
  assign we = bist_select ? bist_we : func_we;
  assign waddr = bist_select ? bist_waddr : func_waddr;
  assign wdata = bist_select ? bist_wdata : func_wdata;
  assign re = bist_select ? bist_re : func_re;
  assign raddr = bist_select ? bist_raddr : func_raddr;

  fakeregfile_128x64 u_macro (
    .rdata_out(rdata),
    .raddr_in (raddr),
    .ren_in   (re),
    .rclk     (clk),
    .wdata_in (wdata),
    .waddr_in (waddr),
    .wmask_in ({64{1'b1}}),
    .wen_in   (we),
    .wclk     (clk)
  );

endmodule
