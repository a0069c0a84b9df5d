// The header walker registers each beat, writes it to the staging ring and adds it to the payload
// sum while the header fields are captured. A frame is finished in two tail stages after its last
// beat (length checks and the TCP checksum), and its summary is queued for the distributor.
// rx_tready falls when the ring is full, when a new frame would find the frame queue almost full
// or too many frames in flight, and for a first beat whose header registers are still taken.
module rsc_walker
  import rsc_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic [BEAT_W-1:0] rx_tdata,
  input  logic [KEEP_W-1:0] rx_tkeep,
  input  logic rx_tlast,
  input  logic rx_tvalid,
  output logic rx_tready,

  output logic ring_wr_en,
  output logic [HANDLE_W-1:0] ring_wr_addr,
  output logic [BEAT_W-1:0] ring_wr_data,
  input  logic [HANDLE_W:0] ring_rd_ptr,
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

  output logic cnt_rx_frame,
  output logic cnt_dropped,
  output logic cnt_unparsed
);

  // Frames between first beat and summary: one a cycle needs four, plus one for the registered ready
  localparam int PENDING_FRAMES = 5;
  localparam int FRAMES_W = $clog2(PENDING_FRAMES + 1);
  localparam int PTR_W = HANDLE_W + 1;

  // Receive side
  logic synced;
  logic expect_first;
  logic ready;
  logic hold;
  logic accept;
  logic take;
  logic [1:0] next_position;
  logic [3:0] rx_data_offset [3];
  logic [BEAT_W/16-1:0] rx_payload_words;
  logic [KEEP_W-1:0] rx_payload_bytes;

  // Beat register
  logic beat_valid;
  logic beat_first;
  logic beat_last;
  logic [BEAT_W-1:0] beat_data;
  logic [KEEP_W-1:0] beat_keep;
  logic [KEEP_W-1:0] beat_payload;
  logic beat_clock;
  logic advance;

  // Position in the frame and drops
  logic [8:0] beat_count;
  logic [8:0] beat_index;
  logic dropping;
  logic keep_full;
  logic keep_packed;
  logic violation;
  logic drop_frame;
  logic [5:0] last_bytes;
  logic [14:0] frame_length;

  // Ring pointer
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] frame_start;
  logic [PTR_W-1:0] start_ptr;
  logic [PTR_W-1:0] occupancy;
  logic [PTR_W:0] pending;
  logic ring_room_taken;
  logic ring_room_idle;

  // Frames in flight
  logic [FRAMES_W-1:0] frames;
  logic [FRAMES_W:0] frames_kept;
  logic [FRAMES_W:0] frames_added;
  logic room_kept;
  logic room_added;
  logic frame_dropped;

  // Header fields
  logic outer_ok;
  logic [1:0] option_words;
  logic [15:0] outer_length;
  logic [127:0] outer_src;
  logic [127:0] outer_dst;
  logic [15:0] outer_sport;
  logic inner_ok;
  logic timestamp_ok;
  logic [23:0] vni;
  logic [15:0] inner_length;
  logic [127:0] inner_src;
  logic [127:0] inner_dst;
  logic [15:0] tcp_sport;
  logic [15:0] tcp_dport;
  logic [31:0] tcp_seq;
  logic [31:0] tcp_ack;
  logic [7:0] tcp_offset;
  logic [7:0] tcp_flags;
  logic [15:0] tcp_window;
  logic [15:0] tcp_checksum;
  logic [15:0] tcp_urgent;
  logic [31:0] tcp_tsval;
  logic [31:0] tcp_tsecr;

  logic [28:0] payload_total;

  // Tail stage 1, the cycle after the last beat
  logic tail_valid;
  logic tail_dropped;
  logic tail_three_beats;
  logic [HANDLE_W-1:0] tail_handle;
  logic [HANDLE_W-1:0] tail_end_addr;
  logic [5:0] tail_last_bytes;
  logic [14:0] tail_length;
  logic candidate;
  logic length_ok;
  logic [7:0] tcp_start;
  logic [5:0] header_bytes;
  logic [7:0] pld_offset;
  logic [LEN_W-1:0] payload_length;
  logic [31:0] tsval;
  logic [16*32-1:0] header_words;
  logic [19:0] header_half [2];

  // Tail stage 2
  logic final_valid;
  logic final_dropped;
  logic final_parsed;
  logic final_timestamp;
  logic final_holds;
  logic [HANDLE_W-1:0] final_handle;
  logic [HANDLE_W-1:0] final_end_addr;
  logic [5:0] final_last_bytes;
  logic [19:0] final_header_half [2];
  logic [16:0] payload_fold;
  logic [15:0] payload_fold_plus;
  logic [15:0] payload_csum;
  logic [29:0] tcp_total;
  logic eligible;

  logic claim_blocked;
  logic handoff;

  // Receive stream
  assign rx_tready = ready && !hold && !(expect_first && fq_almost_full);
  assign accept = rx_tvalid && rx_tready;
  assign take = accept && synced;

  // Beats up to the first tlast after reset belong to a frame cut by the reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      expect_first <= 1'b1;
    end else if (accept) begin
      synced <= synced || rx_tlast;
      expect_first <= !synced || rx_tlast;
    end
  end

  // Position of the next beat taken: 0 first, then 1, 2, and 3 for every later beat
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_position <= 2'd0;
    end else if (take) begin
      next_position <= rx_tlast ? 2'd0 : next_position + {1'b0, next_position != 2'd3};
    end
  end

  // Payload words of the beat, marked as it is taken: all words from beat 3 on, and in beat 2
  // the words from byte T + 4D - 128 = 4 * (L + D - 1), with D read from beat 2 itself. Word w
  // is payload when D <= w / 2 + 1 - L. The option length L is known by then, because beat 0 has
  // passed the beat register, so it only selects among three constant compares.
  for (genvar l = 0; l < 3; l++) begin : data_offset
    assign rx_data_offset[l] = rx_tdata[8*(8+4*l)+4 +: 4];
  end

  for (genvar w = 0; w < BEAT_W / 16; w++) begin : payload_word
    logic [3:0] from_offset;

    for (genvar l = 0; l < 3; l++) begin : options
      localparam int LIMIT = w / 2 + 1 - l;

      if (LIMIT < 0) begin : never
        assign from_offset[l] = 1'b0;
      end else begin : compare
        assign from_offset[l] = 5'(rx_data_offset[l]) <= 5'(LIMIT);
      end
    end

    // A Geneve option length of 3 makes the frame unparsed, but it still indexes here
    assign from_offset[3] = 1'b0;

    assign rx_payload_words[w] = next_position == 2'd3
                              || (next_position == 2'd2 && from_offset[option_words]);
    assign rx_payload_bytes[2*w+1:2*w] = rx_tkeep[2*w+1:2*w] & {2{rx_payload_words[w]}};
  end

  // Beat register
  rsc_clock_gate u_beat_gate (
    .clk(core_clk),
    .en(take),
    .test_en(test_en),
    .gclk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= rx_tdata;
    beat_keep <= rx_tkeep;
    beat_payload <= rx_payload_bytes;
    beat_first <= expect_first;
    beat_last <= rx_tlast;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take || (beat_valid && hold);
    end
  end

  // A first beat waits while the previous frame's fields still occupy the header registers.
  assign hold = beat_valid && beat_first && claim_blocked;
  assign advance = beat_valid && !hold;

  // Position in the frame, counted up to the 257th beat
  assign beat_index = beat_first ? 9'd0 : beat_count;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      beat_count <= beat_index == 9'(MAX_FRAME_BEATS) ? beat_index : beat_index + 9'd1;
    end
  end

  // Packing and length rules
  assign keep_full = &beat_keep;
  assign keep_packed = beat_keep[0] && &(~beat_keep[KEEP_W-1:1] | beat_keep[KEEP_W-2:0]);
  assign violation = beat_last ? !keep_packed : !keep_full;
  assign drop_frame = violation || beat_index == 9'(MAX_FRAME_BEATS)
                   || (dropping && !beat_first);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (advance) begin
      dropping <= drop_frame && !beat_last;
    end
  end

  always_comb begin
    last_bytes = '0;
    for (int i = 0; i < KEEP_W; i++) begin
      if (beat_keep[i]) begin
        last_bytes = 6'(i);
      end
    end
  end

  assign frame_length = {beat_index[7:0], 6'd0} + 15'(last_bytes) + 15'd1;

  // Ring writes. A dropped frame rewinds the pointer to its first beat and writes no more.
  assign start_ptr = beat_first ? write_ptr : frame_start;
  assign ring_wr_en = advance && !(dropping && !beat_first);
  assign ring_wr_addr = write_ptr[HANDLE_W-1:0];
  assign ring_wr_data = beat_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (advance) begin
      write_ptr <= drop_frame ? start_ptr : write_ptr + PTR_W'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && beat_first) begin
      frame_start <= write_ptr;
    end
  end

  // Ready for the next cycle: ring room for every beat taken so far plus one, and room for one
  // more frame before a first beat. The receive handshake and the summary handover both settle
  // late in the cycle, so they only choose between results computed without them.
  assign occupancy = write_ptr - ring_rd_ptr;
  assign pending = {1'b0, occupancy} + (PTR_W + 1)'(beat_valid);
  assign ring_room_taken = pending < (PTR_W + 1)'(RING_BEATS - 1);
  assign ring_room_idle = pending < (PTR_W + 1)'(RING_BEATS);

  assign frame_dropped = final_valid && final_dropped;
  assign frames_kept = (FRAMES_W + 1)'(frames) - (FRAMES_W + 1)'(frame_dropped);
  assign frames_added = frames_kept + (FRAMES_W + 1)'(synced && expect_first);
  assign room_kept = handoff ? frames_kept < (FRAMES_W + 1)'(PENDING_FRAMES + 1)
                             : frames_kept < (FRAMES_W + 1)'(PENDING_FRAMES);
  assign room_added = handoff ? frames_added < (FRAMES_W + 1)'(PENDING_FRAMES + 1)
                              : frames_added < (FRAMES_W + 1)'(PENDING_FRAMES);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frames <= '0;
      ready <= 1'b0;
    end else begin
      frames <= FRAMES_W'((accept ? frames_added : frames_kept) - (FRAMES_W + 1)'(handoff));
      if (!accept) begin
        ready <= ring_room_idle && (!expect_first || room_kept);
      end else if (rx_tlast) begin
        ready <= ring_room_taken && room_added;
      end else begin
        ready <= ring_room_taken;
      end
    end
  end

  // Header fields and payload sum
  rsc_walker_header u_header (
    .core_clk(core_clk),
    .test_en(test_en),
    .beat_data(beat_data),
    .capture_outer(advance && beat_index == 9'd0),
    .capture_tunnel(advance && beat_index == 9'd1),
    .capture_inner(advance && beat_index == 9'd2),
    .outer_ok(outer_ok),
    .option_words(option_words),
    .outer_length(outer_length),
    .outer_src(outer_src),
    .outer_dst(outer_dst),
    .outer_sport(outer_sport),
    .inner_ok(inner_ok),
    .timestamp_ok(timestamp_ok),
    .vni(vni),
    .inner_length(inner_length),
    .inner_src(inner_src),
    .inner_dst(inner_dst),
    .tcp_sport(tcp_sport),
    .tcp_dport(tcp_dport),
    .tcp_seq(tcp_seq),
    .tcp_ack(tcp_ack),
    .tcp_offset(tcp_offset),
    .tcp_flags(tcp_flags),
    .tcp_window(tcp_window),
    .tcp_checksum(tcp_checksum),
    .tcp_urgent(tcp_urgent),
    .tcp_tsval(tcp_tsval),
    .tcp_tsecr(tcp_tsecr)
  );

  rsc_walker_payload u_payload (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .beat_advance(advance),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .beat_payload(beat_payload),
    .payload_total(payload_total)
  );

  // Tail stage 1
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= advance && beat_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && beat_last) begin
      tail_dropped <= drop_frame;
      tail_three_beats <= beat_index >= 9'd2;
      tail_handle <= start_ptr[HANDLE_W-1:0];
      tail_end_addr <= write_ptr[HANDLE_W-1:0];
      tail_last_bytes <= last_bytes;
      tail_length <= frame_length;
    end
  end

  assign candidate = tail_valid && tail_three_beats && !tail_dropped && outer_ok && inner_ok;

  assign tcp_start = 8'd124 + {4'd0, option_words, 2'd0};
  assign header_bytes = {tcp_offset[7:4], 2'd0};
  assign pld_offset = tcp_start + {2'd0, header_bytes};
  assign payload_length = LEN_W'(inner_length - {10'd0, header_bytes});
  assign tsval = timestamp_ok ? tcp_tsval : 32'd0;

  assign length_ok = {1'b0, outer_length} + 17'd54 == {2'd0, tail_length}
                  && {1'b0, inner_length} + {9'd0, tcp_start} == {2'd0, tail_length}
                  && {10'd0, header_bytes} <= inner_length;

  // Pseudo-header and a TCP header of the timestamp layout. The constant word is next header 6
  // plus the option words 0x0101 and 0x080A, which the layout check has already compared.
  assign header_words = {inner_src, inner_dst, inner_length, 16'h0911, tcp_sport, tcp_dport,
                         tcp_seq, tcp_ack, tcp_offset, tcp_flags, tcp_window, tcp_checksum,
                         tcp_urgent, tcp_tsval, tcp_tsecr};

  // Two half sums here, added to the payload sum in the next stage
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      header_half[h] = '0;
      for (int w = 0; w < 16; w++) begin
        header_half[h] = header_half[h] + 20'(header_words[16*(16*h+w) +: 16]);
      end
    end
  end

  rsc_walker_summary #(
    .DEPTH(PENDING_FRAMES)
  ) u_summary (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .claim_new(candidate),
    .claim_blocked(claim_blocked),
    .outer_src(outer_src),
    .outer_dst(outer_dst),
    .outer_sport(outer_sport),
    .vni(vni),
    .inner_src(inner_src),
    .inner_dst(inner_dst),
    .tcp_sport(tcp_sport),
    .tcp_dport(tcp_dport),
    .tcp_seq(tcp_seq),
    .tcp_ack(tcp_ack),
    .tcp_tsval(tsval),
    .tcp_window(tcp_window),
    .payload_length(payload_length),
    .tcp_flags(tcp_flags),
    .pld_offset(pld_offset),
    .push(final_valid && !final_dropped),
    .push_handle(final_handle),
    .push_end_addr(final_end_addr),
    .push_last_bytes(final_last_bytes),
    .push_parsed(final_parsed),
    .push_holds(final_holds),
    .push_csum(payload_csum),
    .push_eligible(eligible),
    .fq_almost_full(fq_almost_full),
    .fs_valid(fs_valid),
    .fs_ready(fs_ready),
    .fs_parsed(fs_parsed),
    .fs_handle(fs_handle),
    .fs_end_addr(fs_end_addr),
    .fs_last_bytes(fs_last_bytes),
    .fs_pld_offset(fs_pld_offset),
    .fs_record(fs_record),
    .fs_outer_src(fs_outer_src),
    .fs_outer_dst(fs_outer_dst),
    .fs_outer_sport(fs_outer_sport),
    .fs_vni(fs_vni),
    .handoff(handoff)
  );

  // Tail stage 2: the payload sum of the frame is complete in this cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= tail_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tail_valid) begin
      final_dropped <= tail_dropped;
      final_parsed <= candidate && length_ok;
      final_timestamp <= timestamp_ok;
      final_holds <= candidate;
      final_handle <= tail_handle;
      final_end_addr <= tail_end_addr;
      final_last_bytes <= tail_last_bytes;
      final_header_half <= header_half;
    end
  end

  // Payload checksum: the binary sum folded until it fits 16 bits, the second fold by carry select
  assign payload_fold = {1'b0, payload_total[15:0]} + {4'd0, payload_total[28:16]};
  assign payload_fold_plus = payload_total[15:0] + {3'd0, payload_total[28:16]} + 16'd1;
  assign payload_csum = payload_fold[16] ? payload_fold_plus : payload_fold[15:0];

  // The TCP sum folds to 0xFFFF exactly when its low half is the complement of its high half,
  // because the high half is below 0x4000; that saves the fold on this path.
  assign tcp_total = {1'b0, payload_total} + {10'd0, final_header_half[0]}
                   + {10'd0, final_header_half[1]};
  assign eligible = final_parsed && final_timestamp
                 && tcp_total[15:0] == ~{2'd0, tcp_total[29:16]};

  // Counter pulses
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cnt_rx_frame <= 1'b0;
      cnt_dropped <= 1'b0;
      cnt_unparsed <= 1'b0;
    end else begin
      cnt_rx_frame <= handoff;
      cnt_dropped <= frame_dropped;
      cnt_unparsed <= handoff && !fs_parsed;
    end
  end

endmodule
