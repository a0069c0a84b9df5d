// Record port register and metadata queue of a lane.
// Every record is first held in the port register. The merger takes it from
// there when the queue is empty, otherwise it moves into the entry at the
// queue tail and the merger takes the queue head. Each record taken returns
// one credit to the link block on meta_credit in the next cycle.
module rsc_meta_queue
  import rsc_pkg::*;
#(
  parameter int DEPTH = META_DEPTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic meta_valid,
  input  logic [REC_W-1:0] meta_data,
  output logic meta_credit,
  output logic head_valid,
  output logic [REC_W-1:0] head_data,
  input  logic take
);

  localparam int SLOT_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic port_valid;
  logic [REC_W-1:0] port_data;
  logic port_clk;
  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] tail;
  logic [COUNT_W-1:0] count;
  logic queued;
  logic push;
  logic pop;
  logic [REC_W-1:0] entry_data [DEPTH];

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  // Port register
  rsc_clock_gate u_port_gate (
    .clk(clk),
    .en(meta_valid),
    .test_en(test_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= meta_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= meta_valid;
    end
  end

  // Head selection
  assign queued = (count != '0);
  assign head_valid = queued || port_valid;
  assign head_data = queued ? entry_data[head] : port_data;
  assign pop = take && queued;
  assign push = port_valid && !(take && !queued);

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [REC_W-1:0] data;

    rsc_clock_gate u_gate (
      .clk(clk),
      .en(push && (tail == SLOT_W'(i))),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= port_data;
    end

    assign entry_data[i] = data;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= next_slot(tail);
      end

      if (pop) begin
        head <= next_slot(head);
      end

      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Credit register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_credit <= 1'b0;
    end else begin
      meta_credit <= take;
    end
  end

  // The link block sends only with a credit, so the queue can never overflow.
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && (count == COUNT_W'(DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n) !(take && !head_valid));

endmodule
