// Frame summaries in arrival order. A parsed candidate's record and outer fields move from the
// header registers into one holding register once its last beat has passed, and a short queue
// keeps every frame's own results until the distributor takes the summary. Summaries are held
// back while the frame queue is almost full, because its last four entries are kept for the
// frames already inside the distributor.
module rsc_walker_summary
  import rsc_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_en,

  // Holding register claim by the frame in the header registers
  input  logic claim_new,
  output logic claim_blocked,

  input  logic [127:0] outer_src,
  input  logic [127:0] outer_dst,
  input  logic [15:0] outer_sport,
  input  logic [23:0] vni,
  input  logic [127:0] inner_src,
  input  logic [127:0] inner_dst,
  input  logic [15:0] tcp_sport,
  input  logic [15:0] tcp_dport,
  input  logic [31:0] tcp_seq,
  input  logic [31:0] tcp_ack,
  input  logic [31:0] tcp_tsval,
  input  logic [15:0] tcp_window,
  input  logic [LEN_W-1:0] payload_length,
  input  logic [7:0] tcp_flags,
  input  logic [7:0] pld_offset,

  // Per-frame results
  input  logic push,
  input  logic [HANDLE_W-1:0] push_handle,
  input  logic [HANDLE_W-1:0] push_end_addr,
  input  logic [5:0] push_last_bytes,
  input  logic push_parsed,
  input  logic push_holds,
  input  logic [15:0] push_csum,
  input  logic push_eligible,

  input  logic fq_almost_full,

  output logic fs_valid,
  input  logic fs_ready,
  output logic fs_parsed,
  output logic [HANDLE_W-1:0] fs_handle,
  output logic [HANDLE_W-1:0] fs_end_addr,
  output logic [5:0] fs_last_bytes,
  output logic [7:0] fs_pld_offset,
  output logic [REC_W-1:0] fs_record,
  output logic [127:0] fs_outer_src,
  output logic [127:0] fs_outer_dst,
  output logic [15:0] fs_outer_sport,
  output logic [23:0] fs_vni,
  output logic handoff
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    logic [HANDLE_W-1:0] end_addr;
    logic [5:0] last_bytes;
    logic parsed;
    logic holds;
    logic [15:0] csum;
    logic eligible;
  } result_t;

  typedef struct packed {
    logic [127:0] outer_src;
    logic [127:0] outer_dst;
    logic [15:0] outer_sport;
    logic [23:0] vni;
    logic [127:0] inner_src;
    logic [127:0] inner_dst;
    logic [15:0] sport;
    logic [15:0] dport;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [31:0] tsval;
    logic [15:0] window;
    logic [LEN_W-1:0] length;
    logic [7:0] flags;
    logic [7:0] pld_offset;
  } fields_t;

  logic claim;
  logic claim_waiting;
  logic move;
  logic held_valid;
  fields_t held;
  logic held_clock;

  result_t result [DEPTH];
  logic [COUNT_W-1:0] count;
  logic pop;
  logic [COUNT_W-1:0] push_slot;
  result_t head;

  // Holding register
  assign claim = claim_new || claim_waiting;
  assign move = claim && !held_valid;
  assign claim_blocked = claim && held_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      claim_waiting <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      claim_waiting <= claim_blocked;
      held_valid <= move || (held_valid && !(pop && head.holds));
    end
  end

  rsc_clock_gate u_held_gate (
    .clk(core_clk),
    .en(move),
    .test_en(test_en),
    .gclk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= '{
      outer_src: outer_src,
      outer_dst: outer_dst,
      outer_sport: outer_sport,
      vni: vni,
      inner_src: inner_src,
      inner_dst: inner_dst,
      sport: tcp_sport,
      dport: tcp_dport,
      seq: tcp_seq,
      ack: tcp_ack,
      tsval: tcp_tsval,
      window: tcp_window,
      length: payload_length,
      flags: tcp_flags,
      pld_offset: pld_offset
    };
  end

  // Result queue, head in entry 0
  assign head = result[0];
  assign pop = handoff;
  assign push_slot = count - COUNT_W'(pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    result_t behind;

    if (i < DEPTH - 1) begin : shift
      assign behind = result[i+1];
    end else begin : last
      assign behind = result[i];
    end

    always_ff @(posedge core_clk) begin
      if (push && push_slot == COUNT_W'(i)) begin
        result[i] <= '{
          handle: push_handle,
          end_addr: push_end_addr,
          last_bytes: push_last_bytes,
          parsed: push_parsed,
          holds: push_holds,
          csum: push_csum,
          eligible: push_eligible
        };
      end else if (pop) begin
        result[i] <= behind;
      end
    end
  end

  // Summary to the distributor
  assign fs_valid = count != '0 && (!head.holds || held_valid) && !fq_almost_full;
  assign handoff = fs_valid && fs_ready;

  assign fs_parsed = head.parsed;
  assign fs_handle = head.handle;
  assign fs_end_addr = head.end_addr;
  assign fs_last_bytes = head.last_bytes;
  assign fs_pld_offset = head.parsed ? held.pld_offset : 8'd0;
  assign fs_outer_src = held.outer_src;
  assign fs_outer_dst = held.outer_dst;
  assign fs_outer_sport = held.outer_sport;
  assign fs_vni = held.vni;
  assign fs_record = {held.inner_src, held.inner_dst, held.sport, held.dport, 32'd0, held.seq,
                      held.ack, held.tsval, held.window, held.length, head.csum, head.handle,
                      held.flags, head.eligible};

  // The walker's frame count keeps the queue from overflowing.
  assert property (@(posedge core_clk) disable iff (!rst_n) !(push && count == COUNT_W'(DEPTH) && !pop));

endmodule
