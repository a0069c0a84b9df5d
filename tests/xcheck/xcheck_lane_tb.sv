// Four-state reset check of the lane partition
`timescale 1ns / 1ps

module xcheck_lane_tb;

  import rsc_pkg::*;

  localparam real PERIOD = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int REPORT_LIMIT = 10;

  int check_cycles = 4000;

  logic core_clk = 1'b0;
  logic lane_rst_n;

  // Inputs at known values. Aging is on with the shortest timeout, so that a
  // slot whose valid bit came out of reset unknown would be closed at once.
  logic meta_valid = 1'b0;
  logic [REC_W-1:0] meta_data = '0;
  logic vrd_credit = 1'b0;
  logic cfg_merge_en = 1'b1;
  logic cfg_age_en = 1'b1;
  logic [TIMEOUT_W-1:0] cfg_timeout = TIMEOUT_W'(1);
  logic [CAP_W-1:0] cfg_cap_bytes = CAP_BYTES_MAX;
  logic [CAP_W-1:0] cfg_cap_segs = CAP_W'(64);
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic bist_start = 1'b0;

  wire meta_credit;
  wire vrd_valid;
  wire [VRD_W-1:0] vrd_data;
  wire [3:0] scan_out;
  wire bist_done;
  wire bist_fail;

  rsc_lane dut (
    .core_clk(core_clk),
    .lane_rst_n(lane_rst_n),
    .meta_valid(meta_valid),
    .meta_data(meta_data),
    .meta_credit(meta_credit),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
    .vrd_credit(vrd_credit),
    .cfg_merge_en(cfg_merge_en),
    .cfg_age_en(cfg_age_en),
    .cfg_timeout(cfg_timeout),
    .cfg_cap_bytes(cfg_cap_bytes),
    .cfg_cap_segs(cfg_cap_segs),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  localparam int OUTPUTS = 4;
  string output_names [OUTPUTS] = '{"meta_credit", "vrd_valid", "bist_done", "bist_fail"};
  logic [OUTPUTS-1:0] controls;
  assign controls = {bist_fail, bist_done, vrd_valid, meta_credit};

  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int failures;
  int checked_cycles;
  bit checking;

  always @(posedge core_clk) begin
    #(PERIOD / 10.0);
    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_samples[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_samples[i]++;
        end
      end
      if (!$isunknown(controls) && controls != '0) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("%0.1f ns: an idle lane drives %b on {bist_fail, bist_done, vrd_valid, meta_credit}",
                   $realtime, controls);
        end
      end
    end
  end

  initial begin
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin : run
    void'($value$plusargs("cycles=%d", check_cycles));

    // The reset falls from X, as at power-up, and holds for its minimum length.
    lane_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(PERIOD * 0.3);
    lane_rst_n = 1'b1;
    checking = 1'b1;
    repeat (check_cycles) @(posedge core_clk);

    // Verdict
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] > 0) begin
        failures++;
        $display("%s unknown in %0d of %0d cycles, first at %0.1f ns", output_names[i], unknown_samples[i],
                 checked_cycles, first_unknown[i]);
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS rsc_lane resets: %0d cycles after reset, no unknown control output", checked_cycles);
    end else begin
      $display("XCHECK FAIL rsc_lane resets: %0d failures", failures);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
