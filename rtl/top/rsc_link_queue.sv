// Verdict queue of one lane, its entries written straight from the lane's verdict link
module rsc_link_queue #(
  parameter int WIDTH = 160,
  parameter int DEPTH = 4
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic filled,
  output logic [WIDTH-1:0] head
);

  localparam int SLOT_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W-1:0] read_slot;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0] entry [DEPTH];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_slot <= write_slot == SLOT_W'(DEPTH - 1) ? '0 : write_slot + SLOT_W'(1);
      end
      if (pop) begin
        read_slot <= read_slot == SLOT_W'(DEPTH - 1) ? '0 : read_slot + SLOT_W'(1);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic slot_clock;
    logic [WIDTH-1:0] value;

    rsc_clock_gate u_gate (
      .clk(core_clk),
      .en(push && write_slot == SLOT_W'(i)),
      .test_en(test_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  assign head = entry[read_slot];
  assign filled = count != '0;

  // The lane sends only with a credit, one per entry, so a push never meets a full queue.
  assert property (@(posedge core_clk) disable iff (!rst_n) !(push && count == COUNT_W'(DEPTH)));
  assert property (@(posedge core_clk) disable iff (!rst_n) !(pop && count == '0));

endmodule
