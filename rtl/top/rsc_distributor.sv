// The distributor registers each summary from the walker with two CRC-32 partials of its flow
// key, one for the outer addresses and one for the rest, and its send stage combines them. A
// parsed frame waits there until its lane is ready, then pushes its frame queue entry and leaves
// as two halves on consecutive cycles towards its link block. An unparsed frame pushes its entry
// as soon as it is the oldest, so frames never overtake each other.
module rsc_distributor
  import rsc_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic fs_valid,
  output logic fs_ready,
  input  logic fs_parsed,
  input  logic [HANDLE_W-1:0] fs_handle,
  input  logic [HANDLE_W-1:0] fs_end_addr,
  input  logic [5:0] fs_last_bytes,
  input  logic [7:0] fs_pld_offset,
  input  logic [REC_W-1:0] fs_record,
  input  logic [127:0] fs_outer_src,
  input  logic [127:0] fs_outer_dst,
  input  logic [15:0] fs_outer_sport,
  input  logic [23:0] fs_vni,

  output logic fq_push,
  output logic [HANDLE_W-1:0] fq_handle,
  output logic [HANDLE_W-1:0] fq_end_addr,
  output logic [5:0] fq_last_bytes,
  output logic [7:0] fq_pld_offset,
  output logic fq_has_lane,
  output logic [1:0] fq_lane,

  output logic west_half_valid,
  output logic west_half_lane,
  output logic [REC_W/2-1:0] west_half_data,
  input  logic [1:0] west_lane_ready,

  output logic east_half_valid,
  output logic east_half_lane,
  output logic [REC_W/2-1:0] east_half_data,
  input  logic [1:0] east_lane_ready,

  output logic cnt_record
);

  localparam int KEY_BYTES = 73;
  localparam int OUTER_BYTES = 32;
  localparam int HALF_W = REC_W / 2;

  typedef struct packed {
    logic parsed;
    logic [HANDLE_W-1:0] handle;
    logic [HANDLE_W-1:0] end_addr;
    logic [5:0] last_bytes;
    logic [7:0] pld_offset;
    logic [REC_W-1:0] record;
  } frame_t;

  logic take;
  logic [8*KEY_BYTES-1:0] key;
  logic [31:0] outer_partial;
  logic [31:0] inner_partial;

  logic frame_valid;
  frame_t frame;
  logic [31:0] outer_share;
  logic [31:0] inner_share;
  logic frame_clock;

  logic [31:0] crc;
  logic [1:0] lane;
  logic lane_ready;
  logic second_half;
  logic send_first;
  logic push_unparsed;
  logic [REC_W-1:0] record;

  logic half_west;
  logic half_east;
  logic [HALF_W-1:0] half_data;
  logic half_sub_lane;
  logic half_clock;
  logic push_clock;

  // Flow key in the hash order, first byte at the top
  assign key = {fs_outer_src, fs_outer_dst, fs_outer_sport, fs_vni,
                fs_record[REC_SRC_LSB +: 128], fs_record[REC_DST_LSB +: 128],
                fs_record[REC_SPORT_LSB +: 16], fs_record[REC_DPORT_LSB +: 16]};

  rsc_crc_partial #(
    .KEY_BYTES(KEY_BYTES),
    .FIRST_BYTE(0),
    .BYTES(OUTER_BYTES),
    .WITH_CONSTANT(1'b1)
  ) u_outer_crc (
    .bytes(key[8*KEY_BYTES-1 -: 8*OUTER_BYTES]),
    .partial(outer_partial)
  );

  rsc_crc_partial #(
    .KEY_BYTES(KEY_BYTES),
    .FIRST_BYTE(OUTER_BYTES),
    .BYTES(KEY_BYTES - OUTER_BYTES),
    .WITH_CONSTANT(1'b0)
  ) u_inner_crc (
    .bytes(key[8*(KEY_BYTES-OUTER_BYTES)-1:0]),
    .partial(inner_partial)
  );

  // Frame register, freed when the frame leaves
  assign fs_ready = !frame_valid || !frame.parsed || second_half;
  assign take = fs_valid && fs_ready;

  rsc_clock_gate u_frame_gate (
    .clk(core_clk),
    .en(take),
    .test_en(test_en),
    .gclk(frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    frame <= '{
      parsed: fs_parsed,
      handle: fs_handle,
      end_addr: fs_end_addr,
      last_bytes: fs_last_bytes,
      pld_offset: fs_pld_offset,
      record: fs_record
    };
    outer_share <= outer_partial;
    inner_share <= inner_partial;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= take || (frame_valid && frame.parsed && !second_half);
    end
  end

  // Send stage
  assign crc = outer_share ^ inner_share;
  assign lane = crc[1:0];
  assign lane_ready = lane[1] ? east_lane_ready[lane[0]] : west_lane_ready[lane[0]];
  assign send_first = frame_valid && frame.parsed && !second_half && lane_ready;
  assign push_unparsed = frame_valid && !frame.parsed;

  always_comb begin
    record = frame.record;
    record[REC_CRC_LSB +: 32] = crc;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      half_west <= 1'b0;
      half_east <= 1'b0;
      fq_push <= 1'b0;
      cnt_record <= 1'b0;
    end else begin
      second_half <= send_first;
      half_west <= (send_first || second_half) && !lane[1];
      half_east <= (send_first || second_half) && lane[1];
      fq_push <= send_first || push_unparsed;
      cnt_record <= send_first;
    end
  end

  // One half register serves both link blocks; only the addressed side sees a valid.
  rsc_clock_gate u_half_gate (
    .clk(core_clk),
    .en(send_first || second_half),
    .test_en(test_en),
    .gclk(half_clock)
  );

  always_ff @(posedge half_clock) begin
    half_data <= second_half ? record[HALF_W-1:0] : record[REC_W-1:HALF_W];
    half_sub_lane <= lane[0];
  end

  assign west_half_valid = half_west;
  assign west_half_lane = half_sub_lane;
  assign west_half_data = half_data;
  assign east_half_valid = half_east;
  assign east_half_lane = half_sub_lane;
  assign east_half_data = half_data;

  // Frame queue entry, pushed for every frame in arrival order
  rsc_clock_gate u_push_gate (
    .clk(core_clk),
    .en(send_first || push_unparsed),
    .test_en(test_en),
    .gclk(push_clock)
  );

  always_ff @(posedge push_clock) begin
    fq_handle <= frame.handle;
    fq_end_addr <= frame.end_addr;
    fq_last_bytes <= frame.last_bytes;
    fq_pld_offset <= frame.pld_offset;
    fq_has_lane <= frame.parsed;
    fq_lane <= frame.parsed ? lane : 2'd0;
  end

endmodule
