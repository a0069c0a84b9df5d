// Flop FIFO of the builder with a registered head entry in front of DEPTH - 1 stored entries,
// so the head comes straight from a flop and the next entry moves up in the cycle it is popped
module rsc_builder_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [COUNT_W-1:0] count,
  output logic valid,
  output logic [WIDTH-1:0] head
);

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int PTR_W = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int STORE_COUNT_W = $clog2(STORE_DEPTH + 1);

  logic head_free;
  logic head_load;
  logic head_clk;
  logic store_push;
  logic store_pop;
  logic store_empty;
  logic [STORE_COUNT_W-1:0] store_count;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [2**PTR_W-1:0][WIDTH-1:0] entries;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(STORE_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // Head entry, refilled from the store or straight from the push
  assign store_empty = store_count == '0;
  assign head_free = !valid || pop;
  assign head_load = head_free && (!store_empty || push);
  assign store_pop = head_free && !store_empty;
  assign store_push = push && !(head_free && store_empty);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      count <= '0;
      store_count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      valid <= !head_free || head_load;
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      store_count <= store_count + STORE_COUNT_W'(store_push) - STORE_COUNT_W'(store_pop);
      if (store_push) begin
        write_ptr <= advance(write_ptr);
      end
      if (store_pop) begin
        read_ptr <= advance(read_ptr);
      end
    end
  end

  rsc_clock_gate u_head_gate (
    .clk(core_clk),
    .en(head_load),
    .test_en(test_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= store_empty ? push_data : entries[read_ptr];
  end

  // Store entries
  for (genvar i = 0; i < 2**PTR_W; i++) begin : g_entry
    if (i < STORE_DEPTH) begin : g_used
      logic entry_clk;
      logic [WIDTH-1:0] value;

      rsc_clock_gate u_gate (
        .clk(core_clk),
        .en(store_push && write_ptr == PTR_W'(i)),
        .test_en(test_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end

      assign entries[i] = value;
    end else begin : g_unused
      assign entries[i] = '0;
    end
  end

  no_overflow: assert property (@(posedge core_clk) disable iff (!rst_n)
    push && !pop |-> count < COUNT_W'(DEPTH));
  no_underflow: assert property (@(posedge core_clk) disable iff (!rst_n)
    pop |-> valid);

endmodule
