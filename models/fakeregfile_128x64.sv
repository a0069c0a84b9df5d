// Simulation model of the kit's fakeregfile_128x64, with separate read and write ports
module fakeregfile_128x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  string path;

  // Fault hook of the benches, a no-op unless one names this instance
  initial path = rsc_fault_pkg::plain_path($sformatf("%m"));

  // Read data is registered in the macro and valid only in the cycle after a
  // read. A read and a write of one address on the same edge return the old
  // word. A cycle without a read, or with an unknown address, leaves rdata_out
  // unknown, so the design can never depend on the output holding its value.
  always_ff @(posedge rclk) begin
    if ((ren_in === 1'b1) && (^raddr_in !== 1'bx)) begin
      rdata_out <= 64'(rsc_fault_pkg::read_data(path, 128'(mem[raddr_in])));
    end else begin
      rdata_out <= 'x;
    end
  end

  // An unknown write enable, or an unknown address while writing, corrupts the
  // whole array, as a real macro gives no guarantee in that case.
  always_ff @(posedge wclk) begin
    if ((wen_in === 1'bx) || ((wen_in === 1'b1) && (^waddr_in === 1'bx))) begin
      for (int i = 0; i < 128; i++) begin
        mem[i] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
