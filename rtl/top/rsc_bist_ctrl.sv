// Memory BIST control between the TAP on tck and the five engines on core_clk.
// The run request is synchronized into core_clk and acts only while test_mode
// is 1. Each engine's done is synchronized back to tck, and its fail bit,
// which is held stable once done is set, is sampled when that done arrives.
module rsc_bist_ctrl
  import rsc_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic bist_run,
  input  logic [4:0] engine_done,
  input  logic [4:0] engine_fail,

  input  logic tck,
  input  logic trst_n,
  input  logic run_request,
  output logic [4:0] status_done,
  output logic [4:0] status_fail
);

  logic run_request_sync;
  logic [4:0] done_sync;
  logic [4:0] done_arrive;

  // Run level towards the engines
  rsc_sync u_run_sync (
    .clk(core_clk),
    .d(run_request),
    .q(run_request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_run <= 1'b0;
    end else begin
      bist_run <= run_request_sync && test_mode;
    end
  end

  // Status towards the TAP
  rsc_sync #(
    .WIDTH(5)
  ) u_done_sync (
    .clk(tck),
    .d(engine_done),
    .q(done_sync)
  );

  assign done_arrive = done_sync & ~status_done;

  // status_done trails the synchronizer by one cycle, so done never reads 1
  // before the fail bit beside it has been loaded.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_done <= '0;
      status_fail <= '0;
    end else begin
      status_done <= done_sync;

      for (int i = 0; i < 5; i++) begin
        if (!done_sync[i]) begin
          status_fail[i] <= 1'b0;
        end else if (done_arrive[i]) begin
          status_fail[i] <= engine_fail[i];
        end
      end
    end
  end

endmodule
