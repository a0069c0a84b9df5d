// Verdict queue and verdict link of a lane.
// Verdicts from the merger wait in a short queue and leave one a cycle while
// the lane holds a verdict credit. The merger pushes only into an entry that
// space shows free, so the queue never overflows and a lack of credits stalls
// the merger instead.
module rsc_verdict_out
  import rsc_pkg::*;
#(
  parameter int DEPTH = 3,
  parameter int SPACE_W = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic push,
  input  logic [VRD_W-1:0] push_data,
  output logic [SPACE_W-1:0] space,
  input  logic vrd_credit,
  output logic vrd_valid,
  output logic [VRD_W-1:0] vrd_data
);

  localparam int SLOT_W = $clog2(DEPTH);
  localparam int CREDIT_W = $clog2(LANE_VRD_CREDITS + 1);

  logic credit_return;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_usable;
  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] tail;
  logic [SPACE_W-1:0] count;
  logic send;
  logic output_clk;
  logic [VRD_W-1:0] entry_data [DEPTH];

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= vrd_credit;
    end
  end

  // A returned credit can be spent in the cycle it is registered, which keeps
  // the verdict credit loop to four registers as on the record link.
  assign credits_usable = credits + CREDIT_W'(credit_return);
  assign send = (count != '0) && (credits_usable != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(LANE_VRD_CREDITS);
    end else begin
      credits <= credits_usable - CREDIT_W'(send);
    end
  end

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [VRD_W-1:0] data;

    rsc_clock_gate u_gate (
      .clk(clk),
      .en(push && (tail == SLOT_W'(i))),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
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

      if (send) begin
        head <= next_slot(head);
      end

      count <= count + SPACE_W'(push) - SPACE_W'(send);
    end
  end

  // An entry that leaves this cycle counts as free
  assign space = SPACE_W'(DEPTH) - count + SPACE_W'(send);

  // Link register
  rsc_clock_gate u_output_gate (
    .clk(clk),
    .en(send),
    .test_en(test_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    vrd_data <= entry_data[head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
    end else begin
      vrd_valid <= send;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(push && !send && (count == SPACE_W'(DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n) !(credit_return && (credits == CREDIT_W'(LANE_VRD_CREDITS))));

endmodule
