// Tick counter and slot scanner of the lane's aging.
// The scanner offers the merger the next open slot after the one it visited
// last, wrapping at the end, and looks it up again every cycle from the valid
// flops so that empty slots cost no read. Both successors, of the slot on
// offer and of the slot visited last, are searched in parallel and the merger's
// take picks one at the register. The merger makes the timeout decision itself.
module rsc_aging
  import rsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic age_en,
  input  logic [FLOWS-1:0] slot_valid,
  input  logic scan_take,
  output logic [15:0] tick,
  output logic scan_valid,
  output logic [INDEX_W-1:0] scan_index
);

  localparam int PRESCALE_W = $clog2(AGE_TICK_CYCLES);
  localparam int BLOCK_SIZE = 8;
  localparam int BLOCKS = FLOWS / BLOCK_SIZE;
  localparam int OFFSET_W = $clog2(BLOCK_SIZE);
  localparam int BLOCK_W = $clog2(BLOCKS);

  logic [PRESCALE_W-1:0] prescale;
  logic [INDEX_W-1:0] last_visited;
  logic [INDEX_W-1:0] first_open;
  logic [INDEX_W-1:0] after_offer;
  logic [INDEX_W-1:0] after_last;

  // Two-level search for the lowest set bit, eight slots a block
  function automatic logic [INDEX_W-1:0] lowest_set(input logic [FLOWS-1:0] bits);
    logic [BLOCKS-1:0] block_any;
    logic [OFFSET_W-1:0] offset [BLOCKS];
    logic [BLOCK_W-1:0] block;

    for (int g = 0; g < BLOCKS; g++) begin
      block_any[g] = |bits[g*BLOCK_SIZE +: BLOCK_SIZE];
      offset[g] = '0;

      for (int b = BLOCK_SIZE - 1; b >= 0; b--) begin
        if (bits[g*BLOCK_SIZE + b]) begin
          offset[g] = OFFSET_W'(b);
        end
      end
    end

    block = '0;

    for (int g = BLOCKS - 1; g >= 0; g--) begin
      if (block_any[g]) begin
        block = BLOCK_W'(g);
      end
    end

    return {block, offset[block]};
  endfunction

  // First open slot after start, else the first open slot of all
  function automatic logic [INDEX_W-1:0] next_open(input logic [FLOWS-1:0] open, input logic [INDEX_W-1:0] start,
                                                   input logic [INDEX_W-1:0] wrapped);
    logic [FLOWS-1:0] ahead;

    ahead = open & (({FLOWS{1'b1}} << start) << 1);
    return (ahead != '0) ? lowest_set(ahead) : wrapped;
  endfunction

  // Tick counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      tick <= '0;
    end else begin
      prescale <= prescale + 1'b1;

      if (prescale == PRESCALE_W'(AGE_TICK_CYCLES - 1)) begin
        tick <= tick + 16'd1;
      end
    end
  end

  // Next open slot
  assign first_open = lowest_set(slot_valid);
  assign after_offer = next_open(slot_valid, scan_index, first_open);
  assign after_last = next_open(slot_valid, last_visited, first_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_visited <= '0;
      scan_valid <= 1'b0;
    end else begin
      if (scan_take) begin
        last_visited <= scan_index;
      end

      scan_valid <= (slot_valid != '0) && age_en;
    end
  end

  always_ff @(posedge clk) begin
    scan_index <= scan_take ? after_offer : after_last;
  end

endmodule
