// Merger of a lane: judges every record against the group in its flow slot.
// An operation, either a record or an aging close, issues with its read of
// the key and context stores, is checked against the read data in the next
// cycle (C) and decided in the cycle after (D), which pushes its verdict and
// loads the new context and age into the write-back register. Records issue
// at most every other cycle, so each one is checked after the decision of the
// one before it, and a context not yet in the macros is forwarded from the
// write-back register. The merger writes the age store but never reads it.
module rsc_merger
  import rsc_pkg::*;
#(
  parameter int SPACE_W = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  // Configuration
  input  logic merge_en,
  input  logic age_en,
  input  logic [CAP_W-1:0] cap_bytes,
  input  logic [CAP_W-1:0] cap_segs,

  // Records
  input  logic head_valid,
  input  record_t head,
  output logic take,

  // Aging scanner
  input  logic [15:0] tick,
  input  logic scan_valid,
  input  logic [INDEX_W-1:0] scan_index,
  output logic record_may_issue,
  output logic scan_take,
  output logic [FLOWS-1:0] slot_valid,
  output logic record_decided,
  output logic [INDEX_W-1:0] decided_index,

  // Verdicts
  input  logic [SPACE_W-1:0] verdict_space,
  output logic verdict_push,
  output verdict_t verdict,

  // Key store
  output logic key_ren,
  output logic [INDEX_W-1:0] key_raddr,
  input  logic [REC_KEY_W-1:0] key_rdata,
  output logic key_wen,
  output logic [INDEX_W-1:0] key_waddr,
  output logic [REC_KEY_W-1:0] key_wdata,

  // Context and age stores, written together
  output logic context_ren,
  output logic [INDEX_W-1:0] context_raddr,
  input  context_t context_rdata,
  output logic context_wen,
  output logic [INDEX_W-1:0] context_waddr,
  output context_t context_wdata,
  output logic [15:0] age_wdata
);

  // Group fields in the order of the verdict
  typedef struct packed {
    logic [15:0] total_len;
    logic [15:0] seg_count;
    logic [15:0] csum;
    logic [31:0] ack;
    logic [15:0] window;
    logic [31:0] tsval;
    logic [HANDLE_W-1:0] first_handle;
  } group_t;

  localparam logic [7:0] MERGE_FLAGS = 8'((1 << FLAG_ACK) | (1 << FLAG_PSH));

  // Ones' complement sum with end-around carry
  function automatic logic [15:0] ones_sum(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;

    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  // Serial number order: the step from reference to value is zero or positive
  function automatic logic not_behind(input logic [31:0] value, input logic [31:0] reference);
    return signed'(value - reference) >= 0;
  endfunction

  logic c_record;
  logic c_scan;
  logic d_record;
  logic d_scan;
  logic has_room;
  logic [INDEX_W-1:0] head_index;
  logic [INDEX_W-1:0] issue_index;
  logic forward_next;
  logic [INDEX_W-1:0] c_index;
  logic c_forward;
  record_t record;
  logic record_clk;
  logic slot_open;
  logic key_match;
  logic record_near;
  context_t stored;
  logic [16:0] byte_room;
  logic [CAP_W-1:0] last_seg;
  logic check_clk;
  logic [INDEX_W-1:0] d_index;
  logic d_open;
  logic d_key_match;
  logic d_in_sequence;
  logic d_in_order;
  logic d_bytes_fit;
  logic d_bytes_full;
  logic d_segs_fit;
  logic d_segs_full;
  logic d_aged_out;
  group_t d_group;
  logic mergeable;
  logic push_flag;
  logic below_cap;
  logic continues;
  logic fits;
  logic append;
  logic append_close;
  logic close_previous;
  logic opens;
  logic keeps_open;
  logic [2:0] close_cause;
  logic [2:0] cause;
  logic [1:0] disposition;
  logic scan_close;
  logic [15:0] csum_addend;
  group_t appended;
  logic report_stored;
  logic report_appended;
  group_t closing;
  context_t next_context;
  logic writeback_clk;
  logic writeback_write;
  logic [INDEX_W-1:0] writeback_index;
  context_t writeback_context;
  logic [15:0] writeback_age;

  // Issue. A record reserves its verdict entry here, counting the verdict
  // that D pushes this cycle. A scan claims an entry only in D, and only when
  // it closes a group, so scans never starve records of verdict credits.
  assign head_index = head.crc[INDEX_W+1:2];
  assign has_room = (verdict_space > SPACE_W'(d_record || scan_close));
  assign record_may_issue = head_valid && !c_record;
  assign take = record_may_issue && has_room;

  // Aging closes take the cycles without a record
  assign scan_take = scan_valid && !take;
  assign issue_index = take ? head_index : scan_index;

  // Decide the forwarding select a cycle early. The context that C will need
  // and the macros cannot return yet belongs to the operation now in D if that
  // is a record, and otherwise to the one in the write-back register.
  assign forward_next = d_record ? (issue_index == d_index) : (issue_index == writeback_index);

  // Reads
  assign key_ren = take;
  assign key_raddr = head_index;
  assign context_ren = take || scan_take;
  assign context_raddr = issue_index;

  // Operations in C and D
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_record <= 1'b0;
      c_scan <= 1'b0;
      d_record <= 1'b0;
      d_scan <= 1'b0;
    end else begin
      c_record <= take;
      c_scan <= scan_take;
      d_record <= c_record;
      d_scan <= c_scan;
    end
  end

  always_ff @(posedge clk) begin
    c_index <= issue_index;
    c_forward <= forward_next;
  end

  // The record register holds a record through C and D, because the next one
  // cannot issue before the cycle this one reaches D.
  rsc_clock_gate u_record_gate (
    .clk(clk),
    .en(take),
    .test_en(test_en),
    .gclk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= head;
  end

  // Key write during the check. After any record its slot is either empty or
  // holds this record's key, so the key is written without waiting for the
  // decision, and the next record reads it from the macros. An open slot that
  // already holds the key is left alone.
  assign slot_open = slot_valid[c_index];
  assign key_match = (key_rdata == record[REC_W-1:REC_KEY_LSB]);
  assign key_wen = c_record && !(slot_open && key_match);
  assign key_waddr = c_index;
  assign key_wdata = record[REC_W-1:REC_KEY_LSB];

  // Check. A record on the slot of an aging close wins when it was decided
  // in the cycle before (now writing), is one stage ahead (now in D) or one
  // behind (issuing now), because the scanner's age read could not see it and
  // the close decision cannot see its outcome. The scanner drops the close
  // for any record on the slot before these.
  assign record_near = (writeback_write && (writeback_index == c_index)) || (d_record && (d_index == c_index)) ||
                       (take && (head_index == c_index));
  assign stored = c_forward ? writeback_context : context_rdata;
  assign byte_room = {1'b0, cap_bytes} - 17'(record.len);
  assign last_seg = cap_segs - 1'b1;

  // Check registers
  rsc_clock_gate u_check_gate (
    .clk(clk),
    .en(c_record || c_scan),
    .test_en(test_en),
    .gclk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    d_index <= c_index;
    d_open <= slot_open;
    d_key_match <= key_match;
    d_in_sequence <= (record.seq == stored.exp_seq);
    d_in_order <= not_behind(record.ack, stored.ack) && not_behind(record.tsval, stored.tsval);
    d_bytes_fit <= !byte_room[16] && (stored.total_len <= byte_room[15:0]);
    d_bytes_full <= !byte_room[16] && (stored.total_len == byte_room[15:0]);
    d_segs_fit <= (stored.seg_count < cap_segs);
    d_segs_full <= (stored.seg_count == last_seg);
    d_aged_out <= c_scan && slot_open && age_en && !record_near;
    d_group.total_len <= stored.total_len;
    d_group.seg_count <= stored.seg_count;
    d_group.csum <= stored.csum;
    d_group.ack <= stored.ack;
    d_group.window <= stored.window;
    d_group.tsval <= stored.tsval;
    d_group.first_handle <= stored.first_handle;
  end

  // Record decision
  assign mergeable = merge_en && record.eligible && record.flags[FLAG_ACK] && ((record.flags & ~MERGE_FLAGS) == 8'd0) && (record.len != '0);
  assign push_flag = record.flags[FLAG_PSH];
  assign below_cap = (16'(record.len) < cap_bytes);
  assign continues = d_open && d_key_match && mergeable && d_in_sequence && d_in_order;
  assign fits = d_bytes_fit && d_segs_fit;
  assign append = continues && fits;
  assign append_close = append && (push_flag || d_bytes_full || d_segs_full);
  assign close_previous = d_open && !append;
  assign opens = !append && mergeable && !push_flag && below_cap && (cap_segs > 16'd1);
  assign keeps_open = (append && !append_close) || opens;

  // Close cause, first rule first
  always_comb begin
    if (!merge_en) begin
      close_cause = CAUSE_DISABLED;
    end else if (!d_key_match) begin
      close_cause = CAUSE_OTHER_FLOW;
    end else if (!mergeable) begin
      close_cause = CAUSE_NOT_MERGEABLE;
    end else if (!d_in_sequence) begin
      close_cause = CAUSE_SEQUENCE;
    end else if (!d_in_order) begin
      close_cause = CAUSE_NOT_MERGEABLE;
    end else begin
      close_cause = CAUSE_CAP;
    end
  end

  // Disposition
  always_comb begin
    if (append_close) begin
      disposition = DISP_APPEND_CLOSE;
    end else if (append) begin
      disposition = DISP_APPEND;
    end else if (opens) begin
      disposition = DISP_OPEN;
    end else begin
      disposition = DISP_BYPASS;
    end
  end

  // Aging decision. The verdict entry is claimed here, ahead of a record that
  // issues in the same cycle. A close that finds no entry free beyond the one
  // of the record in C is dropped, and the slot is closed on a later pass.
  assign scan_close = d_scan && d_aged_out && (verdict_space > SPACE_W'(c_record));

  // Appended group
  assign csum_addend = d_group.total_len[0] ? {record.csum[7:0], record.csum[15:8]} : record.csum;
  assign appended.total_len = d_group.total_len + 16'(record.len);
  assign appended.seg_count = d_group.seg_count + 16'd1;
  assign appended.csum = ones_sum(d_group.csum, csum_addend);
  assign appended.ack = record.ack;
  assign appended.window = record.window;
  assign appended.tsval = record.tsval;
  assign appended.first_handle = d_group.first_handle;

  // Verdict
  assign report_stored = d_scan || (d_record && close_previous);
  assign report_appended = d_record && append_close;
  assign closing = report_stored ? d_group : (report_appended ? appended : '0);

  always_comb begin
    if (d_scan) begin
      cause = CAUSE_AGING;
    end else if (append_close) begin
      cause = push_flag ? CAUSE_PSH : CAUSE_CAP;
    end else if (close_previous) begin
      cause = close_cause;
    end else begin
      cause = CAUSE_NONE;
    end
  end

  assign verdict_push = d_record || scan_close;
  assign verdict.close_prev = report_stored;
  assign verdict.no_record = d_scan;
  assign verdict.disp = d_record ? disposition : DISP_BYPASS;
  assign verdict.index = d_index;
  assign verdict.cause = cause;
  assign verdict.total_len = closing.total_len;
  assign verdict.seg_count = closing.seg_count;
  assign verdict.csum = closing.csum;
  assign verdict.ack = closing.ack;
  assign verdict.window = closing.window;
  assign verdict.tsval = closing.tsval;
  assign verdict.first_handle = closing.first_handle;
  assign verdict.handle = d_record ? record.handle : '0;

  // Slot valid flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (d_record || scan_close) begin
      slot_valid[d_index] <= d_record && keeps_open;
    end
  end

  // Write-back
  assign next_context.exp_seq = record.seq + 32'(record.len);
  assign next_context.ack = record.ack;
  assign next_context.window = record.window;
  assign next_context.tsval = record.tsval;
  assign next_context.total_len = append ? appended.total_len : 16'(record.len);
  assign next_context.seg_count = append ? appended.seg_count : 16'd1;
  assign next_context.csum = append ? appended.csum : record.csum;
  assign next_context.first_handle = append ? d_group.first_handle : record.handle;

  // The register loads on every record, also one that leaves its slot empty.
  // Forwarding its context then does no harm, since the slot reads as empty.
  rsc_clock_gate u_writeback_gate (
    .clk(clk),
    .en(d_record),
    .test_en(test_en),
    .gclk(writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_index <= d_index;
    writeback_context <= next_context;
    writeback_age <= tick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_write <= 1'b0;
    end else begin
      writeback_write <= d_record && keeps_open;
    end
  end

  assign context_wen = writeback_write;
  assign context_waddr = writeback_index;
  assign context_wdata = writeback_context;
  assign age_wdata = writeback_age;

  // Records as the scanner sees them
  assign record_decided = d_record;
  assign decided_index = d_index;

  // The scanner offers a slot again only once its earlier close has left C,
  // so the later close sees the valid flop after the earlier decision.
  assert property (@(posedge clk) disable iff (!rst_n) !(scan_take && c_scan && (c_index == scan_index)));

endmodule
