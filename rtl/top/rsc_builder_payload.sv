// Payload stream of the builder. Paired frames wait in a small queue, so the next frame is
// ready when the last beat of the current one is read, and the ring is read in order from
// ring_rd_ptr. A read is requested only while one of BEAT_SLOTS slots is free, each slot covering
// a beat from its grant until it is accepted on dma_pld_, so a skid queue behind the read
// latency always has room when the DMA stalls. The first beat of an OPEN frame is held in the
// output register until every descriptor queued up to its pairing has been sent whole, and the
// frames accepted and OPEN frames started are counted for the descriptor stream.
module rsc_builder_payload
  import rsc_pkg::*;
#(
  parameter int FRAME_SLOTS = 2,
  parameter int BEAT_SLOTS = 4,
  parameter int COUNT_W = 3,
  parameter int DSC_COUNT_W = 3
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic frame_push,
  input  logic [HANDLE_W-1:0] frame_end_addr,
  input  logic [5:0] frame_last_bytes,
  input  logic [TUSER_W-1:0] frame_tuser,
  input  logic [DSC_COUNT_W-1:0] frame_dsc_tail,
  output logic frame_room,

  output logic rd_req,
  output logic [HANDLE_W-1:0] rd_addr,
  input  logic rd_grant,
  input  logic rd_valid,
  input  logic [BEAT_W-1:0] rd_data,
  output logic [HANDLE_W:0] ring_rd_ptr,

  output logic [BEAT_W-1:0] dma_pld_tdata,
  output logic [KEEP_W-1:0] dma_pld_tkeep,
  output logic dma_pld_tlast,
  output logic [TUSER_W-1:0] dma_pld_tuser,
  output logic dma_pld_tvalid,
  input  logic dma_pld_tready,

  input  logic [DSC_COUNT_W-1:0] dsc_sent_count,
  input  logic dsc_sent_now,
  output logic [COUNT_W-1:0] completed_count,
  output logic completed_now,
  output logic [COUNT_W-1:0] opens_accepted,
  output logic open_offered,
  output logic cnt_merged
);

  localparam int SKID_DEPTH = BEAT_SLOTS - 1;
  localparam int FRAME_COUNT_W = $clog2(FRAME_SLOTS + 1);
  localparam int SLOT_COUNT_W = $clog2(BEAT_SLOTS + 1);

  typedef struct packed {
    logic [HANDLE_W-1:0] end_addr;
    logic [5:0] last_bytes;
    logic [DSC_COUNT_W-1:0] dsc_tail;
    tuser_t user;
  } frame_t;

  typedef struct packed {
    logic first;
    logic last;
    logic [5:0] last_bytes;
    logic [DSC_COUNT_W-1:0] dsc_tail;
    tuser_t user;
  } beat_info_t;

  typedef struct packed {
    logic [BEAT_W-1:0] data;
    beat_info_t info;
  } beat_t;

  frame_t frame_in;
  frame_t frame_head;
  logic [FRAME_COUNT_W-1:0] frame_count;
  logic frame_valid;
  logic frame_started;
  logic frame_at_end;
  logic frame_done;

  logic [SLOT_COUNT_W-1:0] slots_used;
  logic [SLOT_COUNT_W-1:0] slots_used_next;
  logic slot_free;

  beat_info_t grant_info;
  beat_info_t read_info;
  beat_info_t arrival_info;

  beat_t arrival;
  beat_t skid_head;
  beat_t candidate;
  logic skid_valid;
  logic skid_push;
  logic skid_pop;
  logic candidate_valid;
  logic candidate_held;
  logic [KEEP_W-1:0] skid_keep;
  logic [KEEP_W-1:0] arrival_keep;
  logic [KEEP_W-1:0] candidate_keep;
  logic [DSC_COUNT_W-1:0] dsc_sent_plus;
  logic candidate_sent;

  logic out_clk;
  logic out_full;
  logic out_free;
  logic [DSC_COUNT_W-1:0] out_dsc_tail;
  logic out_sent;
  logic out_load;
  logic out_merge_first;
  logic out_open_first;
  logic beat_accept;

  // Paired frames
  assign frame_in = '{
    end_addr: frame_end_addr,
    last_bytes: frame_last_bytes,
    dsc_tail: frame_dsc_tail,
    user: frame_tuser
  };

  rsc_builder_fifo #(
    .WIDTH($bits(frame_t)),
    .DEPTH(FRAME_SLOTS)
  ) u_frame_fifo (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .push(frame_push),
    .push_data(frame_in),
    .pop(frame_done),
    .count(frame_count),
    .valid(frame_valid),
    .head(frame_head)
  );

  assign frame_room = frame_count != FRAME_COUNT_W'(FRAME_SLOTS);

  // Ring reads
  assign frame_at_end = ring_rd_ptr[HANDLE_W-1:0] == frame_head.end_addr;
  assign frame_done = rd_grant && frame_at_end;
  assign rd_req = frame_valid && slot_free;
  assign rd_addr = ring_rd_ptr[HANDLE_W-1:0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ring_rd_ptr <= '0;
      frame_started <= 1'b0;
    end else if (rd_grant) begin
      ring_rd_ptr <= ring_rd_ptr + 1'b1;
      frame_started <= !frame_at_end;
    end
  end

  // Beat slots
  assign slots_used_next = slots_used + SLOT_COUNT_W'(rd_grant) - SLOT_COUNT_W'(beat_accept);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slots_used <= '0;
      slot_free <= 1'b1;
    end else begin
      slots_used <= slots_used_next;
      slot_free <= slots_used_next < SLOT_COUNT_W'(BEAT_SLOTS);
    end
  end

  // Beat information, delayed like the ring read
  assign grant_info = '{
    first: !frame_started,
    last: frame_at_end,
    last_bytes: frame_head.last_bytes,
    dsc_tail: frame_head.dsc_tail,
    user: frame_head.user
  };

  always_ff @(posedge core_clk) begin
    read_info <= grant_info;
    arrival_info <= read_info;
  end

  assign arrival = '{data: rd_data, info: arrival_info};

  // Skid queue
  rsc_builder_fifo #(
    .WIDTH($bits(beat_t)),
    .DEPTH(SKID_DEPTH)
  ) u_skid_fifo (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .push(skid_push),
    .push_data(arrival),
    .pop(skid_pop),
    .count(),
    .valid(skid_valid),
    .head(skid_head)
  );

  // Output register. A held OPEN beat sits in it with tvalid low, so the skid queue never
  // needs more than BEAT_SLOTS - 1 entries.
  assign candidate = skid_valid ? skid_head : arrival;
  assign candidate_valid = skid_valid || rd_valid;

  // Both counts are compared on flops, and dsc_sent_now only picks the result
  assign dsc_sent_plus = dsc_sent_count + 1'b1;
  assign candidate_sent = dsc_sent_now ? candidate.info.dsc_tail == dsc_sent_plus
                                       : candidate.info.dsc_tail == dsc_sent_count;
  assign out_sent = dsc_sent_now ? out_dsc_tail == dsc_sent_plus : out_dsc_tail == dsc_sent_count;
  assign candidate_held = candidate.info.first
                       && candidate.info.user.tag == TAG_OPEN
                       && !candidate_sent;

  assign beat_accept = dma_pld_tvalid && dma_pld_tready;
  assign out_free = !out_full || beat_accept;
  assign out_load = out_free && candidate_valid;
  assign skid_push = rd_valid && (skid_valid || !out_load);
  assign skid_pop = out_load && skid_valid;

  // Keep masks are decoded ahead of the candidate select, whose control comes late
  always_comb begin
    for (int i = 0; i < KEEP_W; i++) begin
      skid_keep[i] = !skid_head.info.last || 6'(i) <= skid_head.info.last_bytes;
      arrival_keep[i] = !arrival_info.last || 6'(i) <= arrival_info.last_bytes;
    end
  end

  assign candidate_keep = skid_valid ? skid_keep : arrival_keep;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      dma_pld_tvalid <= 1'b0;
    end else begin
      out_full <= out_load || (out_full && !beat_accept);
      if (out_load) begin
        dma_pld_tvalid <= !candidate_held;
      end else if (out_full && !dma_pld_tvalid) begin
        dma_pld_tvalid <= out_sent;
      end else if (beat_accept) begin
        dma_pld_tvalid <= 1'b0;
      end
    end
  end

  rsc_clock_gate u_out_gate (
    .clk(core_clk),
    .en(out_load),
    .test_en(test_en),
    .gclk(out_clk)
  );

  // tlast is reset so that no control output is unknown after reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dma_pld_tlast <= 1'b0;
    end else if (out_load) begin
      dma_pld_tlast <= candidate.info.last;
    end
  end

  always_ff @(posedge out_clk) begin
    dma_pld_tdata <= candidate.data;
    dma_pld_tkeep <= candidate_keep;
    dma_pld_tuser <= candidate.info.user;
    out_dsc_tail <= candidate.info.dsc_tail;
    out_open_first <= candidate.info.first && candidate.info.user.tag == TAG_OPEN;
    out_merge_first <= candidate.info.first
                    && (candidate.info.user.tag == TAG_APPEND
                        || candidate.info.user.tag == TAG_APPEND_CLOSE);
  end

  // Frames sent, OPEN frames started, merged frames
  assign completed_now = beat_accept && dma_pld_tlast;
  assign open_offered = dma_pld_tvalid && out_open_first;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      completed_count <= '0;
      opens_accepted <= '0;
      cnt_merged <= 1'b0;
    end else begin
      completed_count <= completed_count + COUNT_W'(completed_now);
      opens_accepted <= opens_accepted + COUNT_W'(beat_accept && out_open_first);
      cnt_merged <= beat_accept && out_merge_first;
    end
  end

  grant_only_on_request: assert property (@(posedge core_clk) disable iff (!rst_n)
    rd_grant |-> rd_req);
  frame_starts_at_handle: assert property (@(posedge core_clk) disable iff (!rst_n)
    rd_grant && !frame_started |-> ring_rd_ptr[HANDLE_W-1:0] == frame_head.user.handle);
  frame_push_with_room: assert property (@(posedge core_clk) disable iff (!rst_n)
    frame_push |-> frame_room);

endmodule
