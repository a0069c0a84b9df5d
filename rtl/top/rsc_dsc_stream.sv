// Closed groups wait in the descriptor stream in closing order and leave as two beats on dma_dsc_.
// Every entry carries the completed-frame count that the payload stream must reach before the
// descriptor may be offered, and is released for good when the count reaches that value. An entry
// is freed when its second beat is loaded, while sent_count advances only when that beat is
// accepted, because an OPEN frame waits for descriptors accepted whole.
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
  output logic room,
  output logic [DSC_COUNT_W-1:0] pushed_count,
  output logic [DSC_COUNT_W-1:0] sent_count,
  output logic sent_now,

  input  logic [COUNT_W-1:0] completed_count,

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
  logic [DSC_QUEUE_DEPTH-1:0] held;
  logic [DSC_QUEUE_DEPTH-1:0] released;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic pop;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DSC_QUEUE_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  logic [DSC_QUEUE_DEPTH-1:0] reached;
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

    rsc_clock_gate u_gate (
      .clk(core_clk),
      .en(push && write_ptr == PTR_W'(i)),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_dsc;
      value_required <= push_required;
    end

    assign entries[i] = value;
    assign required[i] = value_required;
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
        released[i] <= held[i] && !(pop && read_ptr == PTR_W'(i)) && (released[i] || reached[i]);
      end
    end
  end

  // The count passes each value for at least a cycle, so an equal compare catches every release
  for (genvar i = 0; i < DSC_QUEUE_DEPTH; i++) begin : g_reached
    assign reached[i] = required[i] == completed_count;
  end

  assign room = !(&held);
  assign head = entries[read_ptr];
  assign head_ready = held[read_ptr] && (released[read_ptr] || reached[read_ptr]);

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

  // tlast is reset so that no control output is unknown after reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dma_dsc_tlast <= 1'b0;
    end else if (load_first || load_second) begin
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

endmodule
