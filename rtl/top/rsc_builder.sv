// Descriptor builder. Frames leave the frame queue in arrival order, each paired with the head
// verdict of its lane (unparsed frames need none), and go to the payload stream with their tag.
// Closes are queued in closing order: close_prev and append-and-close when their frame is paired,
// an aging close when it reaches the head of its lane's verdict queue. Each lane keeps the count
// of its last paired frame, so a close waits only for the frames of its own lane (append-and-close
// for its own frame) and is released at once when they have left on dma_pld_.
module rsc_builder
  import rsc_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic fq_push,
  input  logic [HANDLE_W-1:0] fq_handle,
  input  logic [HANDLE_W-1:0] fq_end_addr,
  input  logic [5:0] fq_last_bytes,
  input  logic [7:0] fq_pld_offset,
  input  logic fq_has_lane,
  input  logic [1:0] fq_lane,
  output logic fq_almost_full,

  input  logic west_vrd_valid,
  input  logic west_vrd_lane,
  input  logic [VRD_W-1:0] west_vrd_data,
  output logic [1:0] west_vrd_credit,
  input  logic east_vrd_valid,
  input  logic east_vrd_lane,
  input  logic [VRD_W-1:0] east_vrd_data,
  output logic [1:0] east_vrd_credit,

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

  output logic [DSC_W-1:0] dma_dsc_tdata,
  output logic dma_dsc_tlast,
  output logic dma_dsc_tvalid,
  input  logic dma_dsc_tready,

  output logic cnt_merged,
  output logic cnt_group_closed,
  output logic cnt_aging_close,
  output logic cnt_verdict_error
);

  // Three paired frames ahead of the reads, four beats from grant to acceptance. With two, a
  // single flow of minimum frames makes the walker stop for single cycles, and the ring write after
  // each such gap takes the bank that the payload read wants.
  localparam int FRAME_SLOTS = 3;
  localparam int BEAT_SLOTS = 4;

  // Frame counts must tell apart every frame paired and not yet sent, plus one for
  // append-and-close, and descriptor counts every descriptor queued or in the output register.
  localparam int COUNT_W = $clog2(FRAME_SLOTS + BEAT_SLOTS + 2);
  localparam int DSC_COUNT_W = $clog2(DSC_QUEUE_DEPTH + 2);

  localparam int FQ_COUNT_W = $clog2(FRAME_QUEUE_DEPTH + 1);
  localparam int FQ_ALMOST_FULL = FRAME_QUEUE_DEPTH - 4;
  localparam int FQ_RESUME = FQ_ALMOST_FULL - 4;

  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    logic [HANDLE_W-1:0] end_addr;
    logic [5:0] last_bytes;
    logic [7:0] pld_offset;
    logic has_lane;
    logic [1:0] lane;
  } frame_entry_t;

  frame_entry_t fq_in;
  frame_entry_t frame;
  logic [FQ_COUNT_W-1:0] fq_count;
  logic fq_draining;

  logic [LANES-1:0] lane_push;
  logic [VRD_W-1:0] lane_push_data [LANES];
  logic [LANES-1:0] lane_pop;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_aging;
  logic [LANES-1:0] lane_closes;
  logic [LANES-1:0] lane_ready;
  verdict_t lane_head [LANES];
  logic [LANES-1:0] vrd_credit;

  verdict_t frame_verdict;
  logic frame_valid;
  logic frame_room;
  logic pair;
  logic pair_closes;
  logic verdict_error;
  tuser_t frame_user;

  logic aging_serve;
  logic [1:0] aging_lane;

  logic dsc_room;
  logic dsc_push;
  logic [1:0] dsc_lane;
  logic [COUNT_W-1:0] dsc_required;
  logic [DSC_COUNT_W-1:0] dsc_pushed_count;
  logic [DSC_COUNT_W-1:0] dsc_sent_count;
  logic dsc_sent_now;

  logic dsc_released;

  logic [COUNT_W-1:0] paired_count;
  logic [COUNT_W-1:0] completed_count;
  logic completed_now;
  logic [COUNT_W-1:0] opens_paired;
  logic [COUNT_W-1:0] opens_accepted;
  logic open_offered;

  logic [LANES-1:0] lane_pair;
  logic [COUNT_W-1:0] lane_last [LANES];
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_free;

  // Frame queue
  assign fq_in = '{
    handle: fq_handle,
    end_addr: fq_end_addr,
    last_bytes: fq_last_bytes,
    pld_offset: fq_pld_offset,
    has_lane: fq_has_lane,
    lane: fq_lane
  };

  rsc_builder_fifo #(
    .WIDTH($bits(frame_entry_t)),
    .DEPTH(FRAME_QUEUE_DEPTH)
  ) u_frame_queue (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .push(fq_push),
    .push_data(fq_in),
    .pop(pair),
    .count(fq_count),
    .valid(frame_valid),
    .head(frame)
  );

  // Once almost full, the queue drains to FQ_RESUME entries before the walker takes frames again.
  // Taken one frame at a time, the ring writes would stop for a cycle at each frame, and the write
  // after such a gap lands on the bank of the payload read, which loses that cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fq_draining <= 1'b0;
    end else if (fq_count >= FQ_COUNT_W'(FQ_ALMOST_FULL)) begin
      fq_draining <= 1'b1;
    end else if (fq_count < FQ_COUNT_W'(FQ_RESUME)) begin
      fq_draining <= 1'b0;
    end
  end

  assign fq_almost_full = fq_count >= FQ_COUNT_W'(FQ_ALMOST_FULL) || fq_draining;

  // Verdict queues, west lanes 0 and 1, east lanes 2 and 3
  assign lane_push = {east_vrd_valid && east_vrd_lane, east_vrd_valid && !east_vrd_lane,
                      west_vrd_valid && west_vrd_lane, west_vrd_valid && !west_vrd_lane};
  assign lane_push_data[0] = west_vrd_data;
  assign lane_push_data[1] = west_vrd_data;
  assign lane_push_data[2] = east_vrd_data;
  assign lane_push_data[3] = east_vrd_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [VRD_W-1:0] head;

    rsc_builder_fifo #(
      .WIDTH(VRD_W),
      .DEPTH(BUILDER_VRD_CREDITS)
    ) u_verdict_queue (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .push(lane_push[l]),
      .push_data(lane_push_data[l]),
      .pop(lane_pop[l]),
      .count(),
      .valid(lane_valid[l]),
      .head(head)
    );

    assign lane_head[l] = verdict_t'(head);
    assign lane_aging[l] = lane_valid[l] && lane_head[l].no_record;
    assign lane_closes[l] = lane_head[l].close_prev || lane_head[l].disp == DISP_APPEND_CLOSE;

    // A close that needs a descriptor entry waits while an aging close is being queued
    assign lane_ready[l] = lane_valid[l] && !lane_head[l].no_record
                        && (!lane_closes[l] || (dsc_room && !aging_serve));

    assign lane_pop[l] = (pair && frame.has_lane && frame.lane == 2'(l))
                      || (aging_serve && aging_lane == 2'(l));
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      vrd_credit <= '0;
    end else begin
      vrd_credit <= lane_pop;
    end
  end

  assign west_vrd_credit = vrd_credit[1:0];
  assign east_vrd_credit = vrd_credit[3:2];

  // Aging closes, lowest lane first
  always_comb begin
    aging_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_aging[l]) begin
        aging_lane = 2'(l);
      end
    end
  end

  assign aging_serve = (|lane_aging) && dsc_room;

  // Pairing
  assign frame_verdict = lane_head[frame.lane];
  assign pair = frame_valid && frame_room && (!frame.has_lane || lane_ready[frame.lane]);
  assign pair_closes = pair && frame.has_lane && lane_closes[frame.lane];
  assign verdict_error = pair && frame.has_lane && frame_verdict.handle != frame.handle;

  always_comb begin
    frame_user = '{
      handle: frame.handle,
      pld_offset: frame.pld_offset,
      tag: TAG_UNPARSED,
      group: '0
    };
    if (frame.has_lane) begin
      frame_user.group = {frame.lane, frame_verdict.index};
      case (frame_verdict.disp)
        DISP_BYPASS: frame_user.tag = TAG_BYPASS;
        DISP_OPEN: frame_user.tag = TAG_OPEN;
        DISP_APPEND: frame_user.tag = TAG_APPEND;
        default: frame_user.tag = TAG_APPEND_CLOSE;
      endcase
    end else begin
      frame_user.pld_offset = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      paired_count <= '0;
      opens_paired <= '0;
      cnt_verdict_error <= 1'b0;
    end else begin
      paired_count <= paired_count + COUNT_W'(pair);
      opens_paired <= opens_paired + COUNT_W'(pair && frame_user.tag == TAG_OPEN);
      cnt_verdict_error <= verdict_error;
    end
  end

  // Last paired frame of each lane, as the completed count that it leaves behind. The busy flag
  // drops a cycle after the count reaches it, so a lane is free once the flag is low or the count
  // is there.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_last
    assign lane_pair[l] = pair && frame.has_lane && frame.lane == 2'(l);
    assign lane_free[l] = !lane_busy[l] || lane_last[l] == completed_count;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        lane_last[l] <= '0;
        lane_busy[l] <= 1'b0;
      end else begin
        if (lane_pair[l]) begin
          lane_last[l] <= paired_count + 1'b1;
        end
        lane_busy[l] <= lane_pair[l] || !lane_free[l];
      end
    end
  end

  // Descriptor pushes, one a cycle, an aging close ahead of a frame's close. The closed group's
  // last frame is one of its lane's frames, so the lane's last paired frame bounds it.
  assign dsc_push = aging_serve || pair_closes;
  assign dsc_lane = aging_serve ? aging_lane : frame.lane;

  always_comb begin
    if (aging_serve) begin
      dsc_required = lane_last[aging_lane];
      dsc_released = lane_free[aging_lane];
    end else if (frame_verdict.disp == DISP_APPEND_CLOSE) begin
      dsc_required = paired_count + 1'b1;
      dsc_released = 1'b0;
    end else begin
      dsc_required = lane_last[frame.lane];
      dsc_released = lane_free[frame.lane];
    end
  end

  rsc_dsc_stream #(
    .COUNT_W(COUNT_W),
    .DSC_COUNT_W(DSC_COUNT_W)
  ) u_dsc_stream (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .push(dsc_push),
    .push_lane(dsc_lane),
    .push_verdict(lane_head[dsc_lane]),
    .push_required(dsc_required),
    .push_released(dsc_released),
    .push_opens(opens_paired),
    .room(dsc_room),
    .pushed_count(dsc_pushed_count),
    .sent_count(dsc_sent_count),
    .sent_now(dsc_sent_now),
    .completed_count(completed_count),
    .completed_now(completed_now),
    .opens_accepted(opens_accepted),
    .open_offered(open_offered),
    .dma_dsc_tdata(dma_dsc_tdata),
    .dma_dsc_tlast(dma_dsc_tlast),
    .dma_dsc_tvalid(dma_dsc_tvalid),
    .dma_dsc_tready(dma_dsc_tready),
    .cnt_group_closed(cnt_group_closed),
    .cnt_aging_close(cnt_aging_close)
  );

  // Payload stream
  rsc_builder_payload #(
    .FRAME_SLOTS(FRAME_SLOTS),
    .BEAT_SLOTS(BEAT_SLOTS),
    .COUNT_W(COUNT_W),
    .DSC_COUNT_W(DSC_COUNT_W)
  ) u_payload (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .frame_push(pair),
    .frame_end_addr(frame.end_addr),
    .frame_last_bytes(frame.last_bytes),
    .frame_tuser(frame_user),
    .frame_dsc_tail(dsc_pushed_count + DSC_COUNT_W'(dsc_push)),
    .frame_room(frame_room),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_grant(rd_grant),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .ring_rd_ptr(ring_rd_ptr),
    .dma_pld_tdata(dma_pld_tdata),
    .dma_pld_tkeep(dma_pld_tkeep),
    .dma_pld_tlast(dma_pld_tlast),
    .dma_pld_tuser(dma_pld_tuser),
    .dma_pld_tvalid(dma_pld_tvalid),
    .dma_pld_tready(dma_pld_tready),
    .dsc_sent_count(dsc_sent_count),
    .dsc_sent_now(dsc_sent_now),
    .completed_count(completed_count),
    .completed_now(completed_now),
    .opens_accepted(opens_accepted),
    .open_offered(open_offered),
    .cnt_merged(cnt_merged)
  );

  no_double_close: assert property (@(posedge core_clk) disable iff (!rst_n)
    pair && frame.has_lane |-> !(frame_verdict.close_prev && frame_verdict.disp == DISP_APPEND_CLOSE));
  frames_in_flight: assert property (@(posedge core_clk) disable iff (!rst_n)
    COUNT_W'(paired_count - completed_count) <= COUNT_W'(FRAME_SLOTS + BEAT_SLOTS));
  opens_in_flight: assert property (@(posedge core_clk) disable iff (!rst_n)
    COUNT_W'(opens_paired - opens_accepted) <= COUNT_W'(paired_count - completed_count));
  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    busy_lane_in_flight: assert property (@(posedge core_clk) disable iff (!rst_n)
      lane_busy[l] |-> COUNT_W'(lane_last[l] - completed_count)
                       <= COUNT_W'(paired_count - completed_count));
  end

endmodule
