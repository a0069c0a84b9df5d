// The link block serves two lanes. Record halves from the distributor land in the addressed
// lane's send register, which drives the lane's record link once the second half is in and a
// record credit is at hand, so two credits keep one record every two cycles going. Verdicts from
// both lanes are queued per lane and merged round-robin onto one link to the builder, and the
// lanes' configuration is held here as the configuration bus delivers it.
module rsc_link
  import rsc_pkg::*;
#(
  parameter int RECORD_CREDITS = META_DEPTH
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic half_valid,
  input  logic half_lane,
  input  logic [REC_W/2-1:0] half_data,
  output logic [1:0] lane_ready,

  output logic lane0_meta_valid,
  output logic [REC_W-1:0] lane0_meta_data,
  input  logic lane0_meta_credit,
  input  logic lane0_vrd_valid,
  input  logic [VRD_W-1:0] lane0_vrd_data,
  output logic lane0_vrd_credit,

  output logic lane1_meta_valid,
  output logic [REC_W-1:0] lane1_meta_data,
  input  logic lane1_meta_credit,
  input  logic lane1_vrd_valid,
  input  logic [VRD_W-1:0] lane1_vrd_data,
  output logic lane1_vrd_credit,

  output logic vrd_valid,
  output logic vrd_lane,
  output logic [VRD_W-1:0] vrd_data,
  input  logic [1:0] vrd_credit,

  input  logic cfg_valid,
  input  logic [1:0] cfg_addr,
  input  logic [15:0] cfg_data,
  output logic cfg_merge_en,
  output logic cfg_age_en,
  output logic [TIMEOUT_W-1:0] cfg_timeout,
  output logic [CAP_W-1:0] cfg_cap_bytes,
  output logic [CAP_W-1:0] cfg_cap_segs
);

  localparam int HALF_W = REC_W / 2;

  // A record may wait in the send register for a credit, so a lane takes one record more than
  // it has credits; the count of such tokens is what lane_ready shows.
  localparam int TOKENS = RECORD_CREDITS + 1;
  localparam int TOKEN_W = $clog2(TOKENS + 1);
  localparam int CREDIT_W = $clog2(RECORD_CREDITS + 1);
  localparam int VRD_CREDIT_W = $clog2(BUILDER_VRD_CREDITS + 1);

  logic started;
  logic second_half;

  logic [1:0] lane_meta_credit;
  logic [1:0] meta_credit;
  logic [1:0] meta_valid;
  logic [HALF_W-1:0] meta_high [2];
  logic [HALF_W-1:0] meta_low [2];
  logic [1:0] arriving;
  logic [1:0] first_arriving;
  logic [1:0] waiting;
  logic [1:0] send;
  logic [CREDIT_W-1:0] credits [2];
  logic [TOKEN_W-1:0] tokens [2];

  logic [1:0] lane_vrd_valid;
  logic [VRD_W-1:0] lane_vrd_data [2];
  logic [1:0] lane_vrd_credit;
  logic [VRD_W-1:0] queue_head [2];
  logic [1:0] queue_filled;
  logic [1:0] builder_credit;
  logic [VRD_CREDIT_W-1:0] builder_credits [2];
  logic [1:0] eligible;
  logic [1:0] grant;
  logic turn;
  logic out_clock;

  // Nothing is sent before the third cycle after reset, while the lanes still leave their reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      second_half <= 1'b0;
    end else begin
      started <= 1'b1;
      second_half <= half_valid && !second_half;
    end
  end

  assign lane_meta_credit = {lane1_meta_credit, lane0_meta_credit};
  assign lane0_meta_valid = meta_valid[0];
  assign lane0_meta_data = {meta_high[0], meta_low[0]};
  assign lane1_meta_valid = meta_valid[1];
  assign lane1_meta_data = {meta_high[1], meta_low[1]};
  assign lane_vrd_valid = {lane1_vrd_valid, lane0_vrd_valid};
  assign lane_vrd_data[0] = lane0_vrd_data;
  assign lane_vrd_data[1] = lane1_vrd_data;
  assign lane0_vrd_credit = lane_vrd_credit[0];
  assign lane1_vrd_credit = lane_vrd_credit[1];

  for (genvar k = 0; k < 2; k++) begin : lane
    logic high_clock;
    logic low_clock;
    logic [HALF_W-1:0] high;
    logic [HALF_W-1:0] low;

    // Record credits, registered on entry
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        meta_credit[k] <= 1'b0;
      end else begin
        meta_credit[k] <= lane_meta_credit[k];
      end
    end

    // Send register, rebuilt from the halves
    assign first_arriving[k] = half_valid && !second_half && half_lane == 1'(k);
    assign arriving[k] = half_valid && second_half && half_lane == 1'(k);

    rsc_clock_gate u_high_gate (
      .clk(core_clk),
      .en(first_arriving[k]),
      .test_en(test_en),
      .gclk(high_clock)
    );

    rsc_clock_gate u_low_gate (
      .clk(core_clk),
      .en(arriving[k]),
      .test_en(test_en),
      .gclk(low_clock)
    );

    always_ff @(posedge high_clock) begin
      high <= half_data;
    end

    always_ff @(posedge low_clock) begin
      low <= half_data;
    end

    assign meta_high[k] = high;
    assign meta_low[k] = low;

    // The send decision reads the credit register directly: this is the fourth register of the loop.
    assign send[k] = started && (arriving[k] || waiting[k])
                  && (credits[k] != '0 || meta_credit[k]);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        meta_valid[k] <= 1'b0;
        waiting[k] <= 1'b0;
        credits[k] <= CREDIT_W'(RECORD_CREDITS);
        tokens[k] <= TOKEN_W'(TOKENS);
      end else begin
        meta_valid[k] <= send[k];
        waiting[k] <= (arriving[k] || waiting[k]) && !send[k];
        credits[k] <= credits[k] + CREDIT_W'(meta_credit[k]) - CREDIT_W'(send[k]);
        tokens[k] <= tokens[k] + TOKEN_W'(meta_credit[k]) - TOKEN_W'(first_arriving[k]);
      end
    end

    // A token is taken when the first half arrives, a cycle after the distributor's decision.
    // That is early enough because the distributor spends two cycles on every record.
    assign lane_ready[k] = started && (tokens[k] != '0 || meta_credit[k]);

    // A first half never finds a record waiting in the send register, and credits stay in range.
    assert property (@(posedge core_clk) disable iff (!rst_n) first_arriving[k] |-> !waiting[k]);
    assert property (@(posedge core_clk) disable iff (!rst_n) first_arriving[k] |-> tokens[k] != '0);
    assert property (@(posedge core_clk) disable iff (!rst_n)
      !(meta_credit[k] && credits[k] == CREDIT_W'(RECORD_CREDITS)));
    assert property (@(posedge core_clk) disable iff (!rst_n)
      !(builder_credit[k] && builder_credits[k] == VRD_CREDIT_W'(BUILDER_VRD_CREDITS)));

    // Verdict queue, written straight from the lane's verdict link
    rsc_link_queue #(
      .WIDTH(VRD_W),
      .DEPTH(LANE_VRD_CREDITS)
    ) u_queue (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .push(lane_vrd_valid[k]),
      .push_data(lane_vrd_data[k]),
      .pop(grant[k]),
      .filled(queue_filled[k]),
      .head(queue_head[k])
    );

    // Builder credits, registered on entry and spent in the cycle they arrive
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        builder_credit[k] <= 1'b0;
        builder_credits[k] <= VRD_CREDIT_W'(BUILDER_VRD_CREDITS);
        lane_vrd_credit[k] <= 1'b0;
      end else begin
        builder_credit[k] <= vrd_credit[k];
        builder_credits[k] <= builder_credits[k] + VRD_CREDIT_W'(builder_credit[k])
                            - VRD_CREDIT_W'(grant[k]);
        lane_vrd_credit[k] <= grant[k];
      end
    end

    assign eligible[k] = queue_filled[k] && (builder_credits[k] != '0 || builder_credit[k]);
  end

  // Verdict merge, round-robin between the two lanes
  assign grant[0] = eligible[0] && (!eligible[1] || !turn);
  assign grant[1] = eligible[1] && !grant[0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
      vrd_valid <= 1'b0;
    end else begin
      if (grant != 2'b00) begin
        turn <= grant[0];
      end
      vrd_valid <= grant != 2'b00;
    end
  end

  rsc_clock_gate u_out_gate (
    .clk(core_clk),
    .en(grant != 2'b00),
    .test_en(test_en),
    .gclk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    vrd_lane <= grant[1];
    vrd_data <= grant[1] ? queue_head[1] : queue_head[0];
  end

  // Lane configuration, reset to the register reset values
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_merge_en <= 1'b0;
      cfg_age_en <= 1'b0;
      cfg_timeout <= TIMEOUT_W'(16'h0100);
      cfg_cap_bytes <= CAP_BYTES_MAX;
      cfg_cap_segs <= CAP_W'(64);
    end else if (cfg_valid) begin
      case (cfg_addr)
        2'd0: {cfg_age_en, cfg_merge_en} <= cfg_data[1:0];
        2'd1: cfg_timeout <= cfg_data[TIMEOUT_W-1:0];
        2'd2: cfg_cap_bytes <= cfg_data;
        default: cfg_cap_segs <= cfg_data;
      endcase
    end
  end

endmodule
