// Tick counter and age scanner of a lane.
// The scanner owns the read port of the age store and reads the age of one
// open slot every cycle, stepping from slot to slot with a search over blocks
// of eight valid flops. A slot found past its timeout becomes the close
// candidate, which the merger takes in its next free read slot to fetch the
// group's fields and close it, so ages are checked without any merger read.
module rsc_aging
  import rsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic age_en,
  input  logic [TIMEOUT_W-1:0] timeout,
  input  logic [FLOWS-1:0] slot_valid,
  output logic [15:0] tick,

  // Age store read port
  output logic age_ren,
  output logic [INDEX_W-1:0] age_raddr,
  input  logic [15:0] age_rdata,

  // Records of the merger, in their decision and in the write-back register
  input  logic record_decided,
  input  logic [INDEX_W-1:0] decided_index,
  input  logic [INDEX_W-1:0] update_index,
  input  logic [15:0] update_age,

  // Close candidate
  output logic scan_valid,
  output logic [INDEX_W-1:0] scan_index,
  input  logic record_may_issue,
  input  logic scan_take
);

  localparam int PRESCALE_W = $clog2(AGE_TICK_CYCLES);
  localparam int BLOCK_SIZE = 8;
  localparam int BLOCKS = FLOWS / BLOCK_SIZE;
  localparam int OFFSET_W = $clog2(BLOCK_SIZE);
  localparam int BLOCK_W = $clog2(BLOCKS);

  logic [PRESCALE_W-1:0] prescale;
  logic [15:0] recent_low;
  logic recent_wraps;
  logic [BLOCKS-1:0] block_open;
  logic [OFFSET_W-1:0] block_first [BLOCKS];
  logic read_valid;
  logic [BLOCK_W-1:0] read_block;
  logic [OFFSET_W-1:0] read_offset;
  logic [BLOCK_W-1:0] read_following;
  logic [BLOCK_SIZE-1:0] here_open;
  logic [INDEX_W-1:0] read_index;
  logic [BLOCK_SIZE-1:0] ahead_open;
  logic [BLOCK_W-1:0] block_after;
  logic forward_next;
  logic check_valid;
  logic [INDEX_W-1:0] check_index;
  logic [BLOCK_W-1:0] check_following;
  logic check_forward;
  logic [15:0] age;
  logic recent;
  logic expired;
  logic kill;
  logic held;
  logic accept;
  logic read_again;

  // Lowest set bit of a block
  function automatic logic [OFFSET_W-1:0] lowest_slot(input logic [BLOCK_SIZE-1:0] bits);
    logic [OFFSET_W-1:0] slot;

    slot = '0;

    for (int b = BLOCK_SIZE - 1; b >= 0; b--) begin
      if (bits[b]) begin
        slot = OFFSET_W'(b);
      end
    end

    return slot;
  endfunction

  // First open block after start, else the first open block of all
  function automatic logic [BLOCK_W-1:0] next_block(input logic [BLOCKS-1:0] open, input logic [BLOCK_W-1:0] start);
    logic [BLOCKS-1:0] ahead;
    logic [BLOCK_W-1:0] first_ahead;
    logic [BLOCK_W-1:0] first;

    ahead = open & ({{(BLOCKS - 1){1'b1}}, 1'b0} << start);
    first_ahead = '0;
    first = '0;

    for (int g = BLOCKS - 1; g >= 0; g--) begin
      if (ahead[g]) begin
        first_ahead = BLOCK_W'(g);
      end

      if (open[g]) begin
        first = BLOCK_W'(g);
      end
    end

    return (ahead != '0) ? first_ahead : first;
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

  // An age is recent when it lies in the circular window from tick - timeout
  // to tick, which is the same as tick - age <= timeout modulo 2^16. The low
  // end is registered, so that only two compares follow the age read data.
  // It comes from the tick of the cycle before, so for one cycle after each
  // step the window is a tick wider, which can only delay a close.
  always_ff @(posedge clk) begin
    recent_low <= tick - 16'(timeout);
  end

  assign recent_wraps = (recent_low > tick);

  // Next slot to read. The pointer keeps the next open block after its own,
  // so each step searches only two blocks of eight: the rest of the current
  // block, or else the block it keeps, whose successor is then searched over
  // the sixteen block flags. A block that opens after it was passed over waits
  // for the next pass, as does a slot that opens behind the pointer.
  for (genvar g = 0; g < BLOCKS; g++) begin : g_block
    assign block_open[g] = |slot_valid[g*BLOCK_SIZE +: BLOCK_SIZE];
    assign block_first[g] = lowest_slot(slot_valid[g*BLOCK_SIZE +: BLOCK_SIZE]);
  end

  assign read_index = {read_block, read_offset};
  assign ahead_open = here_open & ({{(BLOCK_SIZE - 1){1'b1}}, 1'b0} << read_offset);
  assign block_after = next_block(block_open, read_following);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_block <= '0;
      read_offset <= '0;
      read_following <= '0;
    end else begin
      read_valid <= age_en && (block_open != '0);

      if (read_again) begin
        {read_block, read_offset} <= check_index;
        read_following <= check_following;
      end else if (ahead_open != '0) begin
        read_offset <= lowest_slot(ahead_open);
      end else begin
        read_block <= read_following;
        read_offset <= block_first[read_following];
        read_following <= block_after;
      end
    end
  end

  // The valid flops of the block being read are kept a cycle late, which
  // takes their multiplexer out of the step. A slot that opens meanwhile just
  // ahead of the pointer waits for the next pass.
  always_ff @(posedge clk) begin
    if (read_again) begin
      here_open <= slot_valid[check_index[INDEX_W-1:OFFSET_W]*BLOCK_SIZE +: BLOCK_SIZE];
    end else if (ahead_open != '0) begin
      here_open <= slot_valid[read_block*BLOCK_SIZE +: BLOCK_SIZE];
    end else begin
      here_open <= slot_valid[read_following*BLOCK_SIZE +: BLOCK_SIZE];
    end
  end

  assign age_ren = read_valid;
  assign age_raddr = read_index;

  // The age store returns the old word until the write-back register's
  // record has been written, so its age is forwarded, with the select chosen
  // as in the merger a cycle ahead.
  assign forward_next = record_decided ? (read_index == decided_index) : (read_index == update_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_valid && !read_again;
    end
  end

  always_ff @(posedge clk) begin
    check_index <= read_index;
    check_following <= read_following;
    check_forward <= forward_next;
  end

  // Age check. A record in its decision cycle is newer than both the read and
  // the write-back register, so the slot is left to it. A slot that is already
  // the candidate is not offered twice.
  assign age = check_forward ? update_age : age_rdata;
  assign recent = recent_wraps ? ((age >= recent_low) || (age <= tick)) : ((age >= recent_low) && (age <= tick));
  assign expired = check_valid && slot_valid[check_index] && age_en && !recent &&
                   !(record_decided && (decided_index == check_index)) && !(scan_valid && (scan_index == check_index));

  // Close candidate. A record decided on its slot while it waits wins as well.
  // The candidate is held whenever a record may take the read, and the slot
  // under check is then read again with the block it kept, expired or not,
  // while the read under way is dropped. This keeps both the merger's late
  // take and the age compare off the pointer, at the cost of a wasted read
  // when the record finds no verdict room.
  assign kill = record_decided && (decided_index == scan_index);
  assign held = scan_valid && record_may_issue;
  assign accept = expired && !held;
  assign read_again = check_valid && held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= accept || (scan_valid && !scan_take && !kill);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      scan_index <= check_index;
    end
  end

endmodule
