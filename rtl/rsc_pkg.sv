// Field layouts shared by the top and the lane partition
package rsc_pkg;

  // Ring, frame queue and lanes
  localparam int RING_BEATS = 512;
  localparam int HANDLE_W = 9;
  localparam int LANES = 4;
  localparam int FLOWS = 128;
  localparam int INDEX_W = 7;
  localparam int GROUP_W = 9;
  localparam int MAX_FRAME_BEATS = 256;

  // Stream widths
  localparam int BEAT_W = 512;
  localparam int KEEP_W = 64;
  localparam int TUSER_W = 29;
  localparam int DSC_W = 128;

  // Segment record, 480 bits, most significant field first
  localparam int REC_W = 480;
  localparam int REC_SRC_LSB = 352;
  localparam int REC_DST_LSB = 224;
  localparam int REC_SPORT_LSB = 208;
  localparam int REC_DPORT_LSB = 192;
  localparam int REC_CRC_LSB = 160;
  localparam int REC_SEQ_LSB = 128;
  localparam int REC_ACK_LSB = 96;
  localparam int REC_TSVAL_LSB = 64;
  localparam int REC_WIN_LSB = 48;
  localparam int REC_LEN_LSB = 34;
  localparam int REC_CSUM_LSB = 18;
  localparam int REC_HANDLE_LSB = 9;
  localparam int REC_FLAGS_LSB = 1;
  localparam int REC_ELIG_BIT = 0;
  localparam int REC_KEY_LSB = REC_CRC_LSB;
  localparam int REC_KEY_W = 320;
  localparam int LEN_W = 14;

  typedef struct packed {
    logic [127:0] src;
    logic [127:0] dst;
    logic [15:0] sport;
    logic [15:0] dport;
    logic [31:0] crc;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [31:0] tsval;
    logic [15:0] window;
    logic [LEN_W-1:0] len;
    logic [15:0] csum;
    logic [HANDLE_W-1:0] handle;
    logic [7:0] flags;
    logic eligible;
  } record_t;

  // TCP flag bits
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_PSH = 3;
  localparam int FLAG_ACK = 4;
  localparam int FLAG_URG = 5;
  localparam int FLAG_ECE = 6;
  localparam int FLAG_CWR = 7;

  // Record dispositions
  localparam logic [1:0] DISP_BYPASS = 2'd0;
  localparam logic [1:0] DISP_OPEN = 2'd1;
  localparam logic [1:0] DISP_APPEND = 2'd2;
  localparam logic [1:0] DISP_APPEND_CLOSE = 2'd3;

  // Close causes
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_OTHER_FLOW = 3'd1;
  localparam logic [2:0] CAUSE_SEQUENCE = 3'd2;
  localparam logic [2:0] CAUSE_NOT_MERGEABLE = 3'd3;
  localparam logic [2:0] CAUSE_CAP = 3'd4;
  localparam logic [2:0] CAUSE_PSH = 3'd5;
  localparam logic [2:0] CAUSE_AGING = 3'd6;
  localparam logic [2:0] CAUSE_DISABLED = 3'd7;

  // Verdict, 160 bits
  localparam int VRD_W = 160;

  typedef struct packed {
    logic close_prev;
    logic no_record;
    logic [1:0] disp;
    logic [INDEX_W-1:0] index;
    logic [2:0] cause;
    logic [15:0] total_len;
    logic [15:0] seg_count;
    logic [15:0] csum;
    logic [31:0] ack;
    logic [15:0] window;
    logic [31:0] tsval;
    logic [HANDLE_W-1:0] first_handle;
    logic [HANDLE_W-1:0] handle;
  } verdict_t;

  // Context word of four register files. The group state below fills the low
  // 169 bits of files 0 to 2, and file 3 holds the 16-bit age in its low bits.
  localparam int CTX_W = 256;

  typedef struct packed {
    logic [31:0] exp_seq;
    logic [31:0] ack;
    logic [15:0] window;
    logic [31:0] tsval;
    logic [15:0] total_len;
    logic [15:0] seg_count;
    logic [15:0] csum;
    logic [HANDLE_W-1:0] first_handle;
  } context_t;

  // Payload tag on dma_pld_tuser
  localparam logic [2:0] TAG_UNPARSED = 3'd0;
  localparam logic [2:0] TAG_BYPASS = 3'd1;
  localparam logic [2:0] TAG_OPEN = 3'd2;
  localparam logic [2:0] TAG_APPEND = 3'd3;
  localparam logic [2:0] TAG_APPEND_CLOSE = 3'd4;

  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    logic [7:0] pld_offset;
    logic [2:0] tag;
    logic [GROUP_W-1:0] group;
  } tuser_t;

  // Link sizing
  localparam int META_DEPTH = 4;
  localparam int LANE_VRD_CREDITS = 4;
  localparam int BUILDER_VRD_CREDITS = 4;
  localparam int FRAME_QUEUE_DEPTH = 32;
  localparam int DSC_QUEUE_DEPTH = 4;

  // Lane configuration
  localparam int TIMEOUT_W = 15;
  localparam int CAP_W = 16;
  localparam logic [15:0] CAP_BYTES_MAX = 16'd65425;
  localparam int AGE_TICK_CYCLES = 64;

endpackage
