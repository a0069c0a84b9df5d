// Lane partition: one of four merge engines, each owning 128 flow slots.
// Records from the link wait in the metadata queue, the merger judges each
// one against the key and context stores and writes the slot back, and the
// aging scanner reads the slot ages from their own register file and closes
// idle groups in the read slots the merger leaves free. Verdicts leave in the
// order of the decisions, and the BIST engine can take all nine register
// files through their wrappers.
module rsc_lane
  import rsc_pkg::*;
#(
  // The package depth, which a sizing run of the lane alone may override
  parameter int META_DEPTH = rsc_pkg::META_DEPTH
) (
  input  logic core_clk,
  input  logic lane_rst_n,

  // Record link
  input  logic meta_valid,
  input  logic [REC_W-1:0] meta_data,
  output logic meta_credit,

  // Verdict link
  output logic vrd_valid,
  output logic [VRD_W-1:0] vrd_data,
  input  logic vrd_credit,

  // Configuration
  input  logic cfg_merge_en,
  input  logic cfg_age_en,
  input  logic [TIMEOUT_W-1:0] cfg_timeout,
  input  logic [CAP_W-1:0] cfg_cap_bytes,
  input  logic [CAP_W-1:0] cfg_cap_segs,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic bist_start,
  output logic bist_done,
  output logic bist_fail
);

  localparam int WORD_W = 64;
  localparam int KEY_MACROS = REC_KEY_W / WORD_W;
  localparam int CONTEXT_MACROS = CTX_W / WORD_W;
  localparam int MACROS = KEY_MACROS + CONTEXT_MACROS;
  localparam int CONTEXT_USED_W = $bits(context_t);
  localparam int AGE_FILE = CONTEXT_MACROS - 1;
  localparam int AGE_LSB = AGE_FILE * WORD_W;
  localparam int VERDICT_DEPTH = 3;
  localparam int SPACE_W = $clog2(VERDICT_DEPTH + 1);

  logic test_en;
  logic merge_en;
  logic age_en;
  logic [TIMEOUT_W-1:0] timeout;
  logic [CAP_W-1:0] cap_bytes;
  logic [CAP_W-1:0] cap_segs;
  logic bist_run;
  logic head_valid;
  logic [REC_W-1:0] head_data;
  logic take;
  logic [15:0] tick;
  logic scan_valid;
  logic [INDEX_W-1:0] scan_index;
  logic record_may_issue;
  logic scan_take;
  logic [FLOWS-1:0] slot_valid;
  logic record_decided;
  logic [INDEX_W-1:0] decided_index;
  logic [SPACE_W-1:0] verdict_space;
  logic verdict_push;
  verdict_t verdict;
  logic key_ren;
  logic [INDEX_W-1:0] key_raddr;
  logic [REC_KEY_W-1:0] key_rdata;
  logic key_wen;
  logic [INDEX_W-1:0] key_waddr;
  logic [REC_KEY_W-1:0] key_wdata;
  logic context_ren;
  logic [INDEX_W-1:0] context_raddr;
  logic [CTX_W-1:0] context_rdata;
  logic context_wen;
  logic [INDEX_W-1:0] context_waddr;
  context_t context_wdata;
  logic age_ren;
  logic [INDEX_W-1:0] age_raddr;
  logic [15:0] age_wdata;
  logic [CTX_W-1:0] context_word;
  logic bist_active;
  logic bist_read;
  logic bist_write;
  logic [INDEX_W-1:0] bist_addr;
  logic [WORD_W-1:0] bist_wdata;
  logic bist_engine_done;
  logic bist_engine_fail;

  assign test_en = scan_en || test_mode;

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // Input registers
  always_ff @(posedge core_clk) begin
    merge_en <= cfg_merge_en;
    age_en <= cfg_age_en;
    timeout <= cfg_timeout;
    cap_bytes <= cfg_cap_bytes;
    cap_segs <= cfg_cap_segs;
    bist_run <= bist_start;
  end

  rsc_meta_queue #(
    .DEPTH(META_DEPTH)
  ) u_meta_queue (
    .clk(core_clk),
    .rst_n(lane_rst_n),
    .test_en(test_en),
    .meta_valid(meta_valid),
    .meta_data(meta_data),
    .meta_credit(meta_credit),
    .head_valid(head_valid),
    .head_data(head_data),
    .take(take)
  );

  rsc_aging u_aging (
    .clk(core_clk),
    .rst_n(lane_rst_n),
    .age_en(age_en),
    .timeout(timeout),
    .slot_valid(slot_valid),
    .tick(tick),
    .age_ren(age_ren),
    .age_raddr(age_raddr),
    .age_rdata(context_rdata[AGE_LSB +: 16]),
    .record_decided(record_decided),
    .decided_index(decided_index),
    .update_index(context_waddr),
    .update_age(age_wdata),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .record_may_issue(record_may_issue),
    .scan_take(scan_take)
  );

  rsc_merger #(
    .SPACE_W(SPACE_W)
  ) u_merger (
    .clk(core_clk),
    .rst_n(lane_rst_n),
    .test_en(test_en),
    .merge_en(merge_en),
    .age_en(age_en),
    .cap_bytes(cap_bytes),
    .cap_segs(cap_segs),
    .head_valid(head_valid),
    .head(record_t'(head_data)),
    .take(take),
    .tick(tick),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .record_may_issue(record_may_issue),
    .scan_take(scan_take),
    .slot_valid(slot_valid),
    .record_decided(record_decided),
    .decided_index(decided_index),
    .verdict_space(verdict_space),
    .verdict_push(verdict_push),
    .verdict(verdict),
    .key_ren(key_ren),
    .key_raddr(key_raddr),
    .key_rdata(key_rdata),
    .key_wen(key_wen),
    .key_waddr(key_waddr),
    .key_wdata(key_wdata),
    .context_ren(context_ren),
    .context_raddr(context_raddr),
    .context_rdata(context_t'(context_rdata[CONTEXT_USED_W-1:0])),
    .context_wen(context_wen),
    .context_waddr(context_waddr),
    .context_wdata(context_wdata),
    .age_wdata(age_wdata)
  );

  rsc_verdict_out #(
    .DEPTH(VERDICT_DEPTH),
    .SPACE_W(SPACE_W)
  ) u_verdict_out (
    .clk(core_clk),
    .rst_n(lane_rst_n),
    .test_en(test_en),
    .push(verdict_push),
    .push_data(verdict),
    .space(verdict_space),
    .vrd_credit(vrd_credit),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data)
  );

  // Key store
  for (genvar k = 0; k < KEY_MACROS; k++) begin : g_key
    rsc_ram_1r1w_128x64 u_ram (
      .clk(core_clk),
      .ren(key_ren),
      .raddr(key_raddr),
      .rdata(key_rdata[k*WORD_W +: WORD_W]),
      .wen(key_wen),
      .waddr(key_waddr),
      .wdata(key_wdata[k*WORD_W +: WORD_W]),
      .bist_active(bist_active),
      .bist_read(bist_read),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  // Context store. Files 0 to 2 hold the group state for the merger, and
  // file 3 the age, whose read port belongs to the scanner. Spare bits are
  // written as zero.
  assign context_word = {{(CTX_W - AGE_LSB - 16){1'b0}}, age_wdata, {(AGE_LSB - CONTEXT_USED_W){1'b0}}, context_wdata};

  for (genvar k = 0; k < CONTEXT_MACROS; k++) begin : g_context
    rsc_ram_1r1w_128x64 u_ram (
      .clk(core_clk),
      .ren((k == AGE_FILE) ? age_ren : context_ren),
      .raddr((k == AGE_FILE) ? age_raddr : context_raddr),
      .rdata(context_rdata[k*WORD_W +: WORD_W]),
      .wen(context_wen),
      .waddr(context_waddr),
      .wdata(context_word[k*WORD_W +: WORD_W]),
      .bist_active(bist_active),
      .bist_read(bist_read),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  // Memory BIST
  rsc_bist_march #(
    .ADDR_W(INDEX_W),
    .DATA_W(WORD_W),
    .MACROS(MACROS)
  ) u_bist (
    .clk(core_clk),
    .rst_n(lane_rst_n),
    .run(bist_run),
    .active(bist_active),
    .done(bist_engine_done),
    .fail(bist_engine_fail),
    .mem_read(bist_read),
    .mem_write(bist_write),
    .mem_addr(bist_addr),
    .mem_wdata(bist_wdata),
    .mem_rdata({context_rdata, key_rdata})
  );

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_engine_done;
      bist_fail <= bist_engine_fail;
    end
  end

endmodule
