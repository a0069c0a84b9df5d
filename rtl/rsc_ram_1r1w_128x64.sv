// 128x64 register file with its BIST mux
module rsc_ram_1r1w_128x64 (
  input  logic clk,
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,
  input  logic bist_active,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [6:0] bist_addr,
  input  logic [63:0] bist_wdata
);

  logic macro_ren;
  logic [6:0] macro_raddr;
  logic macro_wen;
  logic [6:0] macro_waddr;
  logic [63:0] macro_wdata;

  // BIST mux
  assign macro_ren = bist_active ? bist_read : ren;
  assign macro_raddr = bist_active ? bist_addr : raddr;
  assign macro_wen = bist_active ? bist_write : wen;
  assign macro_waddr = bist_active ? bist_addr : waddr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
