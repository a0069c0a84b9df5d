// Simulation model of the kit's fakeram_256x128, with writes that replace the word
module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];
  string path;

  // Fault hook of the benches, a no-op unless one names this instance
  initial path = rsc_fault_pkg::plain_path($sformatf("%m"));

  // The kit's model ORs new data into the old word, which would break every March
  // element that writes zeros, so a write here stores the word as given. Like the
  // kit's model, a read returns the old word during a write, a disabled cycle
  // leaves rd_out unknown, and an unknown address or write enable corrupts the array.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= rsc_fault_pkg::read_data(path, mem[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
