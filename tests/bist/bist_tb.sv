// Memory BIST of the Mirid-RSC netlist through the TAP, clean and with one stuck read bit per run
`timescale 1ns / 1ps

module bist_tb;

  import rsc_pkg::*;

  localparam real CORE_PERIOD = 1.0;
  localparam real FAB_PERIOD = 2.0;
  localparam real TCK_PERIOD = 10.0;

  localparam bit [31:0] IDCODE = 32'h4A3C_5001;
  localparam bit [3:0] IR_BIST_RUN = 4'b0100;
  localparam bit [3:0] IR_BIST_STATUS = 4'b0101;

  // Engines 0 to 3 are the lanes, 4 the staging buffer
  localparam int ENGINES = 5;
  localparam int LANE_CYCLES = 10 * FLOWS + 2;
  localparam int STAGING_CYCLES = 10 * (RING_BEATS / 2) + 2;
  localparam int LATENCY = 60;
  localparam int REPORT_LIMIT = 20;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  logic trst_n;

  // BIST runs in test mode, all other inputs idle
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic [BEAT_W-1:0] rx_tdata = '0;
  logic [KEEP_W-1:0] rx_tkeep = '0;
  logic rx_tlast = 1'b0;
  logic rx_tvalid = 1'b0;
  logic dma_pld_tready = 1'b1;
  logic dma_dsc_tready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [23:0] scan_in = '0;

  wire tdo;
  wire rx_tready;
  wire [BEAT_W-1:0] dma_pld_tdata;
  wire [KEEP_W-1:0] dma_pld_tkeep;
  wire dma_pld_tlast;
  wire [TUSER_W-1:0] dma_pld_tuser;
  wire dma_pld_tvalid;
  wire [DSC_W-1:0] dma_dsc_tdata;
  wire dma_dsc_tlast;
  wire dma_dsc_tvalid;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [23:0] scan_out;

  mirid_rsc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .dma_pld_tdata(dma_pld_tdata),
    .dma_pld_tkeep(dma_pld_tkeep),
    .dma_pld_tlast(dma_pld_tlast),
    .dma_pld_tuser(dma_pld_tuser),
    .dma_pld_tvalid(dma_pld_tvalid),
    .dma_pld_tready(dma_pld_tready),
    .dma_dsc_tdata(dma_dsc_tdata),
    .dma_dsc_tlast(dma_dsc_tlast),
    .dma_dsc_tvalid(dma_dsc_tvalid),
    .dma_dsc_tready(dma_dsc_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // MACROS, MACRO_NAMES, MACRO_ENGINES and set_fault(), from the netlists
  `include "bist_faults.svh"

  int failures;
  int runs;

  task automatic fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("%0.1f ns: %s", $realtime, message);
    end
  endtask

  // Clocks, out of phase with each other
  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(CORE_PERIOD * 0.2);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  initial begin
    #(CORE_PERIOD * 0.4);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Resets for their minimum lengths, falling from X at time 0
  task automatic apply_resets();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        #(CORE_PERIOD * 0.3);
        core_rst_n = 1'b1;
      end
      begin
        repeat (16) @(posedge fab_clk);
        #(CORE_PERIOD * 0.3);
        fab_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        #(CORE_PERIOD * 0.3);
        trst_n = 1'b1;
      end
    join
  endtask

  // TAP driver: tms and tdi change on the falling edge, tdo is read on the rising one
  realtime capture_time;
  realtime update_time;

  task automatic tap_step(input bit mode, input bit data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle(int cycles);
    logic unused;
    repeat (cycles) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // From Run-Test/Idle through one shift back to Run-Test/Idle
  task automatic tap_shift(bit instruction, int length, bit [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_time = $realtime;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    update_time = $realtime;
  endtask

  task automatic tap_instruction(bit [3:0] code);
    logic [63:0] unused;
    tap_shift(1'b1, 4, 64'(code), unused);
  endtask

  // Capture-DR of BIST_RUN reads back the request that the shift replaces
  task automatic bist_request(bit value, bit previous);
    logic [63:0] out;
    tap_instruction(IR_BIST_RUN);
    tap_shift(1'b0, 1, 64'(value), out);
    if (out[0] !== previous) begin
      fail($sformatf("BIST_RUN read back %b, expected %b", out[0], previous));
    end
  endtask

  // One BIST_STATUS capture, with BIST_STATUS already in the instruction register
  task automatic bist_status(output logic [4:0] done, output logic [4:0] failed);
    logic [63:0] out;
    tap_shift(1'b0, 10, 64'h0, out);
    done = out[4:0];
    failed = out[9:5];
    if ($isunknown(out[9:0])) begin
      fail($sformatf("BIST_STATUS unknown: done=%b fail=%b", done, failed));
    end else if ((failed & ~done) != 5'h0) begin
      fail($sformatf("fail bit set without its done bit: done=%b fail=%b", done, failed));
    end
  endtask

  function automatic int engine_cycles(int engine);
    return engine == 4 ? STAGING_CYCLES : LANE_CYCLES;
  endfunction

  // Done must read 0 before 10N + 2 cycles and 1 after 10N + 62, which is
  // LATENCY cycles after the end
  task automatic check_timing(logic [4:0] done, int elapsed, string run_name);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (done[engine] !== 1'b0 && elapsed < engine_cycles(engine)) begin
        fail($sformatf("%s: engine %0d done reads %b %0d cycles after the start, before its %0d", run_name, engine,
                       done[engine], elapsed, engine_cycles(engine)));
      end
      if (done[engine] !== 1'b1 && elapsed > engine_cycles(engine) + LATENCY) begin
        fail($sformatf("%s: engine %0d done reads %b %0d cycles after the start, later than %0d", run_name, engine,
                       done[engine], elapsed, engine_cycles(engine) + LATENCY));
      end
    end
  endtask

  // Capture at a given number of cycles after the start. The capture edge is
  // the third rising edge of tck after Run-Test/Idle, so the capture lands
  // within one tck period after the target.
  task automatic capture_at(realtime start, int target, output logic [4:0] done, output logic [4:0] failed,
                            output int elapsed);
    while ($realtime + 3.0 * TCK_PERIOD < start + real'(target) * CORE_PERIOD) begin
      tap_idle(1);
    end
    bist_status(done, failed);
    elapsed = int'((capture_time - start) / CORE_PERIOD);
    $display("capture %0d cycles after the start: done=%b fail=%b", elapsed, done, failed);
  endtask

  // One run from a rising request. Each run captures either just before or
  // just after the end of both kinds of engine, since two captures cannot
  // come within the 60 cycles between those bounds.
  task automatic bist_run(string run_name, logic [4:0] expected_fail, bit late);
    realtime start;
    logic [4:0] done;
    logic [4:0] failed;
    int elapsed;
    int targets[2];
    int low;
    int high;
    runs++;
    $display("run %0d, %s", runs, run_name);

    bist_request(1'b1, 1'b0);
    start = update_time;
    tap_instruction(IR_BIST_STATUS);
    bist_status(done, failed);
    elapsed = int'((capture_time - start) / CORE_PERIOD);
    $display("capture %0d cycles after the start: done=%b fail=%b", elapsed, done, failed);
    check_timing(done, elapsed, run_name);

    if (late) begin
      targets[0] = LANE_CYCLES + LATENCY + 1;
      targets[1] = STAGING_CYCLES + LATENCY + 1;
    end else begin
      targets[0] = LANE_CYCLES - 20;
      targets[1] = STAGING_CYCLES - 20;
    end
    foreach (targets[i]) begin
      capture_at(start, targets[i], done, failed, elapsed);
      check_timing(done, elapsed, run_name);
      low = targets[i];
      high = targets[i] + int'(TCK_PERIOD / CORE_PERIOD);
      if (elapsed < low || elapsed > high) begin
        fail($sformatf("%s: capture %0d cycles after the start, outside %0d to %0d", run_name, elapsed, low, high));
      end
    end

    capture_at(start, STAGING_CYCLES + LATENCY + 40, done, failed, elapsed);
    check_timing(done, elapsed, run_name);
    if (done !== 5'h1F || failed !== expected_fail) begin
      fail($sformatf("%s: done=%b fail=%b after %0d cycles, expected done=11111 fail=%b", run_name, done, failed,
                     elapsed, expected_fail));
    end

    // A falling request clears done and fail
    bist_request(1'b0, 1'b1);
    tap_idle(int'(2.0 * real'(LATENCY) * CORE_PERIOD / TCK_PERIOD));
    tap_instruction(IR_BIST_STATUS);
    bist_status(done, failed);
    if (done !== 5'h0 || failed !== 5'h0) begin
      fail($sformatf("%s: done=%b fail=%b after the request fell", run_name, done, failed));
    end
  endtask

  string case_name = "sweep";
  int macro_count;

  initial begin : run
    logic [63:0] out;
    int errors_before;
    int engine;
    void'($value$plusargs("case=%s", case_name));
    if (case_name != "sweep" && case_name != "single") begin
      $display("BIST FAIL unknown case %s", case_name);
      $fatal(1, "unknown case");
    end

    apply_resets();
    tap_idle(2);
    tap_shift(1'b0, 32, 64'h0, out);
    if (out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after reset reads %h", out[31:0]));
    end

    bist_run("clean run", 5'h00, 1'b0);

    // One stuck read bit per run, in each macro in turn
    macro_count = case_name == "single" ? 1 : MACROS;
    for (int index = 0; index < macro_count; index++) begin
      engine = MACRO_ENGINES[index];
      errors_before = failures;
      set_fault(index, 1'b1);
      bist_run($sformatf("fault in %s", MACRO_NAMES[index]), 5'(1 << engine), index % 2 == 0);
      set_fault(index, 1'b0);
      if (failures == errors_before) begin
        $display("fault in %s: engine %0d alone reports it", MACRO_NAMES[index], engine);
      end
    end

    if (failures == 0) begin
      $display("BIST PASS mirid_rsc %s: %0d runs (clean, then %0d with one faulty macro), every fault %s",
               case_name, runs, macro_count, "reported by its own engine alone");
    end else begin
      $display("BIST FAIL mirid_rsc %s: %0d failures in %0d runs", case_name, failures, runs);
      $error("memory BIST check failed");
    end
    $finish;
  end

endmodule
