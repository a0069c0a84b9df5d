// Closed groups wait in the descriptor stream in closing order and leave as two beats on dma_dsc_.
// An entry is released when it is queued or when the payload stream's completed-frame count
// reaches the value it carries, and the head is loaded in the cycle that frame is accepted. It
// also waits until every OPEN frame paired before it was queued has offered its first beat. An
// entry is freed when its second beat is loaded, while sent_count advances only when that beat is
// accepted, because an OPEN frame waits for descriptors sent whole.
module rsc_dsc_stream
  import rsc_pkg::*;
#(
  parameter int COUNT_W = 3,
  parameter int DSC_COUNT_W = 3
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic push,
  input  logic [1:0] push_lane,
  input  logic [VRD_W-1:0] push_verdict,
  input  logic [COUNT_W-1:0] push_required,
  input  logic push_released,
  input  logic [COUNT_W-1:0] push_opens,
  output logic room,
  output logic [DSC_COUNT_W-1:0] pushed_count,
  output logic [DSC_COUNT_W-1:0] sent_count,
  output logic sent_now,

  input  logic [COUNT_W-1:0] completed_count,
  input  logic completed_now,
  input  logic [COUNT_W-1:0] opens_accepted,
  input  logic open_offered,

  output logic [DSC_W-1:0] dma_dsc_tdata,
  output logic dma_dsc_tlast,
  output logic dma_dsc_tvalid,
  input  logic dma_dsc_tready,

  output logic cnt_group_closed,
  output logic cnt_aging_close
);

  localparam int PTR_W = $clog2(DSC_QUEUE_DEPTH);

  typedef struct packed {
    logic [31:0] tsval;
    logic [31:0] ack;
    logic [15:0] window;
    logic [15:0] csum;
    logic [15:0] total_len;
    logic [15:0] seg_count;
    logic [HANDLE_W-1:0] first_handle;
    logic [2:0] cause;
    logic [GROUP_W-1:0] group;
  } dsc_t;

  verdict_t verdict;
  dsc_t push_dsc;
  dsc_t head;
  logic [DSC_QUEUE_DEPTH-1:0][$bits(dsc_t)-1:0] entries;
  logic [DSC_QUEUE_DEPTH-1:0][COUNT_W-1:0] required;
  logic [DSC_QUEUE_DEPTH-1:0][COUNT_W-1:0] opens;
  logic [DSC_QUEUE_DEPTH-1:0] held;
  logic [DSC_QUEUE_DEPTH-1:0] released;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic pop;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DSC_QUEUE_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  logic [DSC_QUEUE_DEPTH-1:0] reached;
  logic head_opens_done;
  logic head_waiting;
  logic head_ready_now;
  logic head_ready_next;
  logic head_ready;
  logic out_clk;
  logic out_free;
  logic second_beat;
  logic load_first;
  logic load_second;
  logic out_aging;

  // Entry from the closing verdict
  assign verdict = verdict_t'(push_verdict);
  assign push_dsc = '{
    tsval: verdict.tsval,
    ack: verdict.ack,
    window: verdict.window,
    csum: verdict.csum,
    total_len: verdict.total_len,
    seg_count: verdict.seg_count,
    first_handle: verdict.first_handle,
    cause: verdict.cause,
    group: {push_lane, verdict.index}
  };

  // Queue entries
  for (genvar i = 0; i < DSC_QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    dsc_t value;
    logic [COUNT_W-1:0] value_required;
    logic [COUNT_W-1:0] value_opens;

    rsc_clock_gate u_gate (
      .clk(core_clk),
      .en(push && write_ptr == PTR_W'(i)),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_dsc;
      value_required <= push_required;
      value_opens <= push_opens;
    end

    assign entries[i] = value;
    assign required[i] = value_required;
    assign opens[i] = value_opens;
  end

  // Occupancy and release
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      held <= '0;
      released <= '0;
    end else begin
      if (push) begin
        write_ptr <= advance(write_ptr);
      end
      if (pop) begin
        read_ptr <= advance(read_ptr);
      end
      for (int i = 0; i < DSC_QUEUE_DEPTH; i++) begin
        held[i] <= (held[i] && !(pop && read_ptr == PTR_W'(i))) || (push && write_ptr == PTR_W'(i));
        released[i] <= (held[i] && !(pop && read_ptr == PTR_W'(i)) && (released[i] || reached[i]))
                     || (push && push_released && write_ptr == PTR_W'(i));
      end
    end
  end

  // The count passes each value for at least a cycle, so an equal compare catches every release
  for (genvar i = 0; i < DSC_QUEUE_DEPTH; i++) begin : g_reached
    assign reached[i] = required[i] == completed_count;
  end

  assign room = !(&held);
  assign head = entries[read_ptr];

  // An OPEN frame paired before the entry was queued does not wait for it, so the entry must not
  // be offered ahead of that frame's first beat. Those beats are counted when accepted, and the
  // one on dma_pld_ now counts as well.
  assign head_opens_done = opens[read_ptr] == opens_accepted
                        || (open_offered && opens[read_ptr] == opens_accepted + 1'b1);

  // The head also goes in the cycle its last frame is accepted. Everything else is settled on
  // flops, so completed_now, which follows dma_pld_tready, comes in last.
  assign head_waiting = held[read_ptr] && head_opens_done;
  assign head_ready_now = head_waiting && (released[read_ptr] || reached[read_ptr]);
  assign head_ready_next = head_waiting && required[read_ptr] == completed_count + 1'b1;
  assign head_ready = head_ready_now || (head_ready_next && completed_now);

  // Output register, beat 0 then beat 1 of the head entry
  assign out_free = !dma_dsc_tvalid || dma_dsc_tready;
  assign second_beat = dma_dsc_tvalid && !dma_dsc_tlast;
  assign load_first = out_free && !second_beat && head_ready;
  assign load_second = out_free && second_beat;
  assign pop = load_second;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dma_dsc_tvalid <= 1'b0;
    end else begin
      dma_dsc_tvalid <= load_first || load_second || (dma_dsc_tvalid && !dma_dsc_tready);
    end
  end

  rsc_clock_gate u_out_gate (
    .clk(core_clk),
    .en(load_first || load_second),
    .test_en(test_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (second_beat) begin
      dma_dsc_tdata <= {96'b0, head.tsval};
    end else begin
      dma_dsc_tdata <= {head.ack, head.window, head.csum, head.total_len, head.seg_count,
                        11'b0, head.first_handle, head.cause, head.group};
    end
    out_aging <= head.cause == CAUSE_AGING;
  end

  // tlast is reset so that no control output is unknown after reset. It drops whenever the
  // output register frees without a second beat, loaded or not, so it need not wait for head_ready.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dma_dsc_tlast <= 1'b0;
    end else if (out_free) begin
      dma_dsc_tlast <= second_beat;
    end
  end

  // Descriptors sent
  assign sent_now = dma_dsc_tvalid && dma_dsc_tready && dma_dsc_tlast;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pushed_count <= '0;
      sent_count <= '0;
      cnt_group_closed <= 1'b0;
      cnt_aging_close <= 1'b0;
    end else begin
      pushed_count <= pushed_count + DSC_COUNT_W'(push);
      sent_count <= sent_count + DSC_COUNT_W'(sent_now);
      cnt_group_closed <= sent_now;
      cnt_aging_close <= sent_now && out_aging;
    end
  end

  push_with_room: assert property (@(posedge core_clk) disable iff (!rst_n)
    push |-> room);
  for (genvar i = 0; i < DSC_QUEUE_DEPTH; i++) begin : g_check
    no_open_past_entry: assert property (@(posedge core_clk) disable iff (!rst_n)
      held[i] && opens[i] == opens_accepted |=> !held[i] || opens[i] == opens_accepted);
  end

endmodule
