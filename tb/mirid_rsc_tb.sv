// Self-checking testbench of the Mirid-RSC top against the reference model
module mirid_rsc_tb;

  import rsc_pkg::*;
  import rsc_model_pkg::*;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_TIMEOUT = 12'h008;
  localparam bit [11:0] REG_CAP_BYTES = 12'h00C;
  localparam bit [11:0] REG_CAP_SEGS = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_SNAPSHOT = 12'h018;
  localparam bit [11:0] REG_COUNTERS = 12'h020;
  localparam bit [31:0] DESIGN_ID = 32'h5253_4305;

  // TAP
  localparam bit [31:0] TAP_IDCODE = 32'h4A3C_5001;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BIST_RUN = 4'b0100;
  localparam bit [3:0] IR_BIST_STATUS = 4'b0101;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [15:0] TAP_PATTERN = 16'hB5A3;

  // March C- takes ten cycles a word, and done follows two cycles after the last. A staging macro holds one
  // bank of the ring.
  localparam int LANE_BIST_CYCLES = 10 * FLOWS + 2;
  localparam int STAGING_BIST_CYCLES = 10 * (RING_BEATS / 2) + 2;
  localparam int BIST_LATENCY = 60;

  // Macros with a stuck read bit in the BIST fault cases
  localparam string FAULT_SRAM = "u_staging.g_slice[2].g_bank[1].u_ram.u_macro";
  localparam int FAULT_SRAM_BIT = 77;
  localparam string FAULT_REGFILE = "u_lane1.g_key[3].u_ram.u_macro";
  localparam int FAULT_REGFILE_BIT = 50;

  // Longest wait for the aging close of a lone group at a timeout of two ticks
  localparam int LONE_CLOSE_CYCLES = 3 * AGE_TICK_CYCLES + int'(AGING_LATE);

  // Core reset positions, a core cycle apart, across a snapshot handshake
  localparam int SNAPSHOT_SWEEP_CYCLES = 32;

  // Close-rate runs: warm-up, then the window over which the rate is taken
  localparam int CLOSE_WARM_CYCLES = 2000;
  localparam int CLOSE_WINDOW_CYCLES = 10000;

  // Line-rate backlog runs: a full-rate burst ahead of the second window, and the most frames that may wait
  localparam int BACKLOG_WINDOW_CYCLES = 10000;
  localparam int BACKLOG_BURST_CYCLES = 6000;
  localparam int BACKLOG_LIMIT = 8;

  // Rising edges of its own clock from a reset release to the rise of rx_tready or ahb_hreadyout
  localparam int CORE_READY_EDGES = 3;
  localparam int FAB_READY_EDGES = 2;

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int frame_count = 0;
  real core_period = 1.0;
  real fab_period = 2.0;
  real tck_period = 10.0;
  longint watchdog_cycles = 60000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b1;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic trst_n = 1'b1;

  // Receive stream
  logic [BEAT_W-1:0] rx_tdata = '0;
  logic [KEEP_W-1:0] rx_tkeep = '0;
  logic rx_tlast = 1'b0;
  logic rx_tvalid = 1'b0;
  wire rx_tready;

  // DMA streams
  wire [BEAT_W-1:0] dma_pld_tdata;
  wire [KEEP_W-1:0] dma_pld_tkeep;
  wire dma_pld_tlast;
  wire [TUSER_W-1:0] dma_pld_tuser;
  wire dma_pld_tvalid;
  logic dma_pld_tready = 1'b0;
  wire [DSC_W-1:0] dma_dsc_tdata;
  wire dma_dsc_tlast;
  wire dma_dsc_tvalid;
  logic dma_dsc_tready = 1'b0;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // Test access
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  // The bus ready comes from the slave that owns the data phase, which is this block after a selected address
  // phase, and otherwise another slave whose wait states other_ready gives
  logic other_ready = 1'b1;
  logic other_owner = 1'b1;
  assign ahb_hready = other_owner ? other_ready : ahb_hreadyout;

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

  // Model and random sources
  rsc_random rng;
  rsc_random ready_rng;
  rsc_top_model model;
  config_t registers = CONFIG_RESET;

  // Errors and progress, and the case that monitors name in their messages
  longint cycle = 0;
  int errors = 0;
  bit verbose = 1'b0;
  string check_case = "";

  function automatic void step(string name);
    if (verbose)
      $display("cycle %0d: %s", cycle, name);
  endfunction

  // Checks of the newer runs raise $error as well, so that the simulator's exit status shows them
  function automatic void report_error(string message);
    errors++;
    if (errors <= 40)
      $error("cycle %0d: %s", cycle, message);
    if (errors == 40) begin
      $display("ERROR: too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors == 40) begin
      $display("ERROR: too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Receive driver and DMA scoreboard

  typedef struct {
    bit [BEAT_W-1:0] data;
    bit [KEEP_W-1:0] keep;
    bit last;
    int idle;
  } tx_beat_t;

  tx_beat_t tx_queue[$];
  tx_beat_t tx_beat;
  bit tx_active = 1'b0;
  bit rx_hold = 1'b0;
  bit rx_hold_after_last = 1'b0;
  int rx_gap_percent = 0;
  longint rx_beats = 0;
  longint rx_last_cycle = 0;

  int pld_ready_percent = 100;
  int dsc_ready_percent = 100;
  bit pld_stall = 1'b0;
  bit dsc_stall = 1'b0;

  bit core_checks = 1'b0;
  bit core_armed = 1'b0;
  bit core_in_reset = 1'b0;

  int frames_done = 0;
  int received[1 << GROUP_W];
  bit pld_pending = 1'b0;
  logic [BEAT_W-1:0] pld_seen_data;
  logic [KEEP_W-1:0] pld_seen_keep;
  logic pld_seen_last;
  logic [TUSER_W-1:0] pld_seen_user;
  bit dsc_pending = 1'b0;
  logic [DSC_W-1:0] dsc_seen_data;
  logic dsc_seen_last;
  int dsc_beat_index = 0;
  bit [DSC_W-1:0] dsc_first_beat;
  bit dsc_in_progress = 1'b0;
  longint dsc_offer_cycle = 0;
  int dsc_offer_frames = 0;
  longint descriptors_seen = 0;
  longint aging_offer[1 << GROUP_W];
  longint pld_frames_seen = 0;

  function automatic string user_text(tuser_t user);
    return $sformatf("group=%0d tag=%0d pld_offset=%0d handle=%0d", user.group, user.tag, user.pld_offset, user.handle);
  endfunction

  function automatic string descriptor_text(bit [DSC_W-1:0] beat0, bit [DSC_W-1:0] beat1);
    return $sformatf("group=%0d cause=%0d first_handle=%0d count=%0d total=%0d csum=%h window=%h ack=%h tsval=%h",
                     beat0[8:0], beat0[11:9], beat0[20:12], beat0[47:32], beat0[63:48], beat0[79:64],
                     beat0[95:80], beat0[127:96], beat1[31:0]);
  endfunction

  function automatic void scoreboard_reset();
    frames_done = model.frames;
    foreach (received[i])
      received[i] = 0;
    pld_pending = 1'b0;
    dsc_pending = 1'b0;
    dsc_beat_index = 0;
    dsc_in_progress = 1'b0;
  endfunction

  function automatic void check_core_known();
    if ($isunknown(rx_tready) || $isunknown(dma_pld_tvalid) || $isunknown(dma_dsc_tvalid))
      fail($sformatf("control output unknown: rx_tready=%b dma_pld_tvalid=%b dma_dsc_tvalid=%b",
                     rx_tready, dma_pld_tvalid, dma_dsc_tvalid));
    if (dma_pld_tvalid === 1'b1 && ($isunknown(dma_pld_tlast) || $isunknown(dma_pld_tkeep) || $isunknown(dma_pld_tuser)))
      fail("payload tlast, tkeep or tuser unknown while valid");
    if (dma_dsc_tvalid === 1'b1 && ($isunknown(dma_dsc_tlast) || $isunknown(dma_dsc_tdata)))
      fail("descriptor tlast or tdata unknown while valid");
  endfunction

  // Offers are judged on the state left by earlier edges, so a transfer that completes in the same edge
  // does not count
  function automatic void check_offers();
    if (pld_pending) begin
      if (dma_pld_tvalid !== 1'b1 || dma_pld_tdata !== pld_seen_data || dma_pld_tkeep !== pld_seen_keep
          || dma_pld_tlast !== pld_seen_last || dma_pld_tuser !== pld_seen_user)
        fail("payload beat dropped or changed while tready was low");
    end else if (dma_pld_tvalid === 1'b1 && model.pld.size() > 0 && model.pld[0].first) begin
      tuser_t user = model.pld[0].user;
      if (dsc_in_progress && dsc_offer_cycle < cycle)
        fail($sformatf("OPEN frame of group %0d offered while the descriptor offered at cycle %0d is not accepted",
                       user.group, dsc_offer_cycle));
      if (received[user.group] < model.pld[0].closes_needed)
        fail($sformatf("OPEN frame of group %0d offered before the descriptor of the previous group %0d", user.group,
                       user.group));
    end

    if (dsc_pending) begin
      if (dma_dsc_tvalid !== 1'b1 || dma_dsc_tdata !== dsc_seen_data || dma_dsc_tlast !== dsc_seen_last)
        fail("descriptor beat dropped or changed while tready was low");
    end else if (dma_dsc_tvalid === 1'b1 && dsc_beat_index == 0) begin
      dsc_in_progress = 1'b1;
      dsc_offer_cycle = cycle;
      dsc_offer_frames = frames_done;
    end
  endfunction

  function automatic void rx_accept();
    model.rx_beat(rx_tdata, rx_tkeep, rx_tlast, cycle);
    rx_beats++;
    rx_last_cycle = cycle;
    tx_active = 1'b0;
    if (rx_tlast && rx_hold_after_last) begin
      rx_hold = 1'b1;
      rx_hold_after_last = 1'b0;
    end
  endfunction

  function automatic void pld_accept();
    pld_beat_t expected;
    bit [BEAT_W-1:0] mask;
    logic [BEAT_W-1:0] difference;
    tuser_t seen_user = dma_pld_tuser;
    if (model.pld.size() == 0) begin
      fail($sformatf("payload beat with nothing expected: %s last=%b", user_text(seen_user), dma_pld_tlast));
      return;
    end
    expected = model.pld.pop_front();
    for (int i = 0; i < KEEP_W; i++)
      mask[8 * i +: 8] = {8{expected.keep[i]}};
    difference = (dma_pld_tdata ^ expected.data) & mask;
    if (dma_pld_tuser !== expected.user)
      fail($sformatf("frame %0d tuser: expected %s, seen %s", expected.frame, user_text(expected.user),
                     user_text(seen_user)));
    if (dma_pld_tkeep !== expected.keep)
      fail($sformatf("frame %0d tkeep: expected %h, seen %h", expected.frame, expected.keep, dma_pld_tkeep));
    if (dma_pld_tlast !== expected.last)
      fail($sformatf("frame %0d tlast: expected %b, seen %b", expected.frame, expected.last, dma_pld_tlast));
    if (difference !== '0)
      fail($sformatf("frame %0d tdata differs in the kept bytes: expected %h, seen %h", expected.frame,
                     expected.data & mask, dma_pld_tdata & mask));
    if (expected.last) begin
      frames_done++;
      pld_frames_seen++;
    end
  endfunction

  function automatic void descriptor_done(bit [DSC_W-1:0] beat0, bit [DSC_W-1:0] beat1);
    bit [GROUP_W-1:0] group = beat0[GROUP_W-1:0];
    int lane = int'(group[GROUP_W-1:INDEX_W]);
    int index = int'(group[INDEX_W-1:0]);
    int found = model.find_descriptor(group);
    longint earliest = aging_earliest(model.lanes[lane].updated[index], model.cfg, model.settings_first);
    descriptor_t expected;

    // an aging close may leave before the model's latest time for it
    if (found < 0 && beat0[11:9] == CAUSE_AGING && model.cfg.age_en && model.lanes[lane].open[index]
        && cycle >= earliest) begin
      model.add_descriptor(lane, model.lanes[lane].age(index), model.aging_frames_needed(lane, earliest));
      found = model.find_descriptor(group);
    end

    if (found < 0) begin
      int head = model.lane_head(lane);
      fail($sformatf("descriptor not expected: %s; lane %0d expects %s", descriptor_text(beat0, beat1), lane,
                     head < 0 ? "nothing" : descriptor_text(model.dsc[head].beat0, model.dsc[head].beat1)));
      return;
    end
    expected = model.dsc[found];
    model.dsc.delete(found);
    received[group]++;
    if (beat0[11:9] == CAUSE_AGING)
      aging_offer[group] = dsc_offer_cycle;
    descriptors_seen++;
    if (beat0 !== expected.beat0 || beat1 !== expected.beat1)
      fail($sformatf("descriptor of group %0d: expected %s, seen %s%s", group,
                     descriptor_text(expected.beat0, expected.beat1), descriptor_text(beat0, beat1),
                     (beat0[31:21] != 0 || beat1[127:32] != 0) ? " with reserved bits set" : ""));
    if (dsc_offer_frames < expected.frames_needed)
      fail($sformatf("descriptor of group %0d offered after %0d frames, before frame %0d had left", group,
                     dsc_offer_frames, expected.frames_needed - 1));
  endfunction

  function automatic void dsc_accept();
    if (dsc_beat_index == 0) begin
      dsc_first_beat = dma_dsc_tdata;
      if (dma_dsc_tlast !== 1'b0)
        fail("descriptor beat 0 with tlast");
      dsc_beat_index = 1;
    end else begin
      if (dma_dsc_tlast !== 1'b1)
        fail("descriptor beat 1 without tlast");
      dsc_beat_index = 0;
      dsc_in_progress = 1'b0;
      descriptor_done(dsc_first_beat, dma_dsc_tdata);
    end
  endfunction

  function automatic void drive_rx();
    if (!tx_active && !rx_hold && tx_queue.size() > 0) begin
      if (tx_queue[0].idle > 0)
        tx_queue[0].idle--;
      else if (rx_gap_percent == 0 || !ready_rng.chance(rx_gap_percent)) begin
        tx_beat = tx_queue.pop_front();
        tx_active = 1'b1;
      end
    end
    rx_tvalid <= tx_active;
    if (tx_active) begin
      rx_tdata <= tx_beat.data;
      rx_tkeep <= tx_beat.keep;
      rx_tlast <= tx_beat.last;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n !== 1'b1) begin
      if (core_checks && (rx_tready !== 1'b0 || dma_pld_tvalid !== 1'b0 || dma_dsc_tvalid !== 1'b0))
        fail($sformatf("ready or valid not low in core reset: rx_tready=%b dma_pld_tvalid=%b dma_dsc_tvalid=%b",
                       rx_tready, dma_pld_tvalid, dma_dsc_tvalid));
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        model.core_reset(cycle);
        scoreboard_reset();
      end
    end else begin
      core_in_reset = 1'b0;
      if (core_armed)
        check_core_known();
      check_offers();
      if (rx_tvalid === 1'b1 && rx_tready === 1'b1)
        rx_accept();
      if (dma_pld_tvalid === 1'b1 && dma_pld_tready === 1'b1)
        pld_accept();
      if (dma_dsc_tvalid === 1'b1 && dma_dsc_tready === 1'b1)
        dsc_accept();
      pld_pending = dma_pld_tvalid === 1'b1 && dma_pld_tready !== 1'b1;
      pld_seen_data = dma_pld_tdata;
      pld_seen_keep = dma_pld_tkeep;
      pld_seen_last = dma_pld_tlast;
      pld_seen_user = dma_pld_tuser;
      dsc_pending = dma_dsc_tvalid === 1'b1 && dma_dsc_tready !== 1'b1;
      dsc_seen_data = dma_dsc_tdata;
      dsc_seen_last = dma_dsc_tlast;
    end
    while (model.problems.size() > 0)
      fail(model.problems.pop_front());

    drive_rx();
    dma_pld_tready <= !pld_stall && (pld_ready_percent >= 100 || ready_rng.chance(pld_ready_percent));
    dma_dsc_tready <= !dsc_stall && (dsc_ready_percent >= 100 || ready_rng.chance(dsc_ready_percent));
  end

  // AHB-Lite master and bus

  bit fab_armed = 1'b0;

  // With ready_checks set, ahb_hreadyout follows the fabric reset rule at every edge: 0 only for a data phase
  // addressed to the block while the slave is in reset, which lasts until the second edge after the release.
  // The first miss of each reset is reported.
  bit ready_checks = 1'b0;
  bit ready_reported = 1'b0;
  bit bus_waiting = 1'b0;
  int fab_released_edges = 0;
  realtime fab_fall_time = 0.0;

  always @(posedge fab_clk) begin
    bit in_reset;
    bit expected;
    in_reset = fab_rst_n !== 1'b1 || fab_released_edges < FAB_READY_EDGES;
    expected = !(bus_waiting && in_reset);
    if (ready_checks && !ready_reported && ahb_hreadyout !== expected) begin
      report_error($sformatf("%s: ahb_hreadyout=%b, expected %b, %s, %s", check_case, ahb_hreadyout, expected,
                             fab_rst_n !== 1'b1 ? "in a fabric reset"
                             : $sformatf("%0d edges after a fabric reset", fab_released_edges),
                             bus_waiting ? "in the data phase of a transfer to the block"
                             : "with no transfer waiting"));
      ready_reported = 1'b1;
    end
    if (fab_rst_n === 1'b1 && fab_armed && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
      fail($sformatf("AHB control output unknown: hreadyout=%b hresp=%b", ahb_hreadyout, ahb_hresp));

    if (ahb_hready === 1'b1) begin
      bus_waiting = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
      other_owner <= ahb_hsel !== 1'b1;
    end
    if (fab_rst_n !== 1'b1)
      fab_released_edges = 0;
    else if (fab_released_edges < FAB_READY_EDGES)
      fab_released_edges++;
  end

  // Inputs change a fifth of a period after the edge, because a task's nonblocking drive can reach the
  // design's flops in the same edge under the simulator's scheduling. The master sits outside the block, so
  // a fabric reset does not stop its transfers.
  task automatic ahb_drive(bit select, bit [11:0] address, bit [1:0] trans, bit write, bit [2:0] size,
                           bit [31:0] wdata);
    #(fab_period / 5.0);
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = wdata;
  endtask

  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, input bit [2:0] size = 3'd2, input bit [1:0] trans = 2'b10,
                              input bit select = 1'b1);
    rdata = 32'h0;
    @(posedge fab_clk);
    ahb_drive(select, address, trans, write, size, 32'h0);
    do
      @(posedge fab_clk);
    while (ahb_hready !== 1'b1);

    ahb_drive(1'b0, address, 2'b00, 1'b0, size, wdata);
    do
      @(posedge fab_clk);
    while (ahb_hready !== 1'b1);

    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("hresp=%b on an access to %h", ahb_hresp, address));
    if (!write && select && trans[1] && $isunknown(ahb_hrdata))
      fail($sformatf("read data of %h unknown: %h", address, ahb_hrdata));
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic ahb_expect(bit [11:0] address, bit [31:0] value, string name);
    bit [31:0] data;
    ahb_read(address, data);
    if (data !== value)
      fail($sformatf("register %s at %h: expected %h, seen %h", name, address, value, data));
  endtask

  // A write and a read in consecutive address phases
  task automatic ahb_write_read(bit [11:0] write_address, bit [31:0] wdata, bit [11:0] read_address,
                                output bit [31:0] rdata);
    @(posedge fab_clk);
    ahb_drive(1'b1, write_address, 2'b10, 1'b1, 3'd2, 32'h0);
    do
      @(posedge fab_clk);
    while (ahb_hready !== 1'b1);

    ahb_drive(1'b1, read_address, 2'b10, 1'b0, 3'd2, wdata);
    do
      @(posedge fab_clk);
    while (ahb_hready !== 1'b1);

    ahb_drive(1'b0, read_address, 2'b00, 1'b0, 3'd2, 32'h0);
    do
      @(posedge fab_clk);
    while (ahb_hready !== 1'b1);
    rdata = ahb_hrdata;
  endtask

  // A transfer whose address phase waits behind the data phase of another slave, which inserts wait states
  // while the bus carries its own write data
  task automatic ahb_transfer_behind(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                     input bit [31:0] other_wdata, input int waits, output bit [31:0] rdata);
    @(posedge fab_clk);
    ahb_drive(1'b0, address ^ 12'h800, 2'b10, 1'b1, 3'd2, 32'h0);
    @(posedge fab_clk);

    ahb_drive(1'b1, address, 2'b10, write, 3'd2, other_wdata);
    other_ready = 1'b0;
    repeat (waits)
      @(posedge fab_clk);
    #(fab_period / 5.0);
    other_ready = 1'b1;
    do
      @(posedge fab_clk);
    while (ahb_hready !== 1'b1);

    ahb_drive(1'b0, address, 2'b00, 1'b0, 3'd2, wdata);
    do
      @(posedge fab_clk);
    while (ahb_hready !== 1'b1);
    rdata = ahb_hrdata;
  endtask

  // IDLE transfers from here on, to the block or to another slave
  task automatic ahb_idle(bit select);
    @(posedge fab_clk);
    ahb_drive(select, 12'h000, 2'b00, 1'b0, 3'd2, 32'h0);
  endtask

  // TAP driver and monitor

  tap_state_t tap_state = TAP_RESET;
  bit tap_armed = 1'b0;
  realtime tap_capture_time = 0.0;
  realtime tap_update_time = 0.0;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      tap_state = TAP_RESET;
    end else begin
      if (tap_armed) begin
        if ($isunknown(tdo))
          fail("tdo unknown");
        else if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
          fail($sformatf("tdo is 1 in TAP state %s", tap_state.name()));
      end
      tap_state = tap_next(tap_state, tms);
    end
  end

  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle(int cycles);
    bit unused;
    repeat (cycles)
      tap_step(1'b0, 1'b0, unused);
  endtask

  // Five TMS ones reach Test-Logic-Reset from any state
  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift(bit instruction, int length, bit [63:0] data_in, output bit [63:0] data_out);
    bit unused;
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_capture_time = $realtime;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_update_time = $realtime;
  endtask

  // A shift that leaves through Exit1 to Pause after pause_at bits (0 from Capture, before any bit) and returns
  // through Exit2, and that pauses again before Update
  task automatic tap_shift_paused(bit instruction, int length, int pause_at, int pause_cycles, bit [63:0] data_in,
                                  output bit [63:0] data_out);
    bit unused;
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = -1; i < length; i++) begin
      if (i < 0) begin
        tap_step(pause_at == 0, 1'b0, unused);
      end else begin
        tap_step(i == pause_at - 1 || i == length - 1, data_in[i], out);
        data_out[i] = out;
      end
      if (i == pause_at - 1 && i < length - 1) begin
        tap_step(1'b0, 1'b0, unused);
        repeat (pause_cycles)
          tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end

    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_update_time = $realtime;
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, so the register updates with what it captured
  task automatic tap_capture_update();
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [63:0] unused;
    tap_shift(1'b1, 4, 64'(code), unused);
  endtask

  task automatic tap_data(int length, bit [63:0] data_in, output bit [63:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask

  // A register of the given length passes tdi on after exactly that many shifts
  task automatic tap_expect_length(bit [3:0] code, int length, bit [63:0] captured, string name);
    bit [63:0] out;
    bit [63:0] expected = captured | (64'(TAP_PATTERN) << length);
    tap_instruction(code);
    tap_data(length + 16, 64'(TAP_PATTERN), out);
    if (out !== expected)
      fail($sformatf("%s register with code %b: shifted out %h for %h, expected %h", name, code, out, TAP_PATTERN,
                     expected));
  endtask

  task automatic tap_expect_idcode(string when);
    bit [63:0] out;
    tap_data(32, 64'h0, out);
    if (out[31:0] !== TAP_IDCODE)
      fail($sformatf("IDCODE %s: expected %h, seen %h", when, TAP_IDCODE, out[31:0]));
  endtask

  task automatic bist_status(output bit [4:0] done, output bit [4:0] failed);
    bit [63:0] out;
    tap_instruction(IR_BIST_STATUS);
    tap_data(10, 64'h0, out);
    done = out[4:0];
    failed = out[9:5];
    if ((failed & ~done) != 5'h0)
      fail($sformatf("BIST fail bit set without its done bit: done=%b fail=%b", done, failed));
  endtask

  // Only the done bits, which leave first
  task automatic bist_poll(output bit [4:0] done);
    bit [63:0] out;
    tap_data(5, 64'h0, out);
    done = out[4:0];
  endtask

  // Capture-DR of BIST_RUN reads back the request that the shift then replaces
  task automatic bist_request(bit value, bit previous);
    bit [63:0] out;
    tap_instruction(IR_BIST_RUN);
    tap_data(1, 64'(value), out);
    if (out[0] !== previous)
      fail($sformatf("BIST_RUN read back %b, expected %b", out[0], previous));
  endtask

  // One whole BIST run, from a rising request to the status with every done bit set, with the request left high
  task automatic bist_run(bit [4:0] expect_fail);
    bit [4:0] done;
    bit [4:0] failed;
    int polls = 0;
    realtime started;
    longint elapsed;
    bist_request(1'b1, 1'b0);
    started = tap_update_time;
    tap_instruction(IR_BIST_STATUS);
    do begin
      bist_poll(done);
      elapsed = longint'((tap_capture_time - started) / core_period);
      for (int engine = 0; engine < 5; engine++) begin
        int cycles = engine == 4 ? STAGING_BIST_CYCLES : LANE_BIST_CYCLES;
        if (done[engine] && elapsed < cycles)
          fail($sformatf("BIST engine %0d done %0d core cycles after the start, before its %0d cycles", engine,
                         elapsed, cycles));
        if (!done[engine] && elapsed > cycles + BIST_LATENCY)
          fail($sformatf("BIST engine %0d not done %0d core cycles after the start", engine, elapsed));
      end
      polls++;
    end while (done !== 5'h1F && polls < 60);
    bist_status(done, failed);
    if (done !== 5'h1F || failed !== expect_fail)
      fail($sformatf("BIST_STATUS after the run: done=%b fail=%b, expected fail=%b", done, failed, expect_fail));
  endtask

  // Traffic

  function automatic void send_bytes(bytes_t frame, int idle = 0);
    int beats = (frame.size() + KEEP_W - 1) / KEEP_W;
    for (int b = 0; b < beats; b++) begin
      tx_beat_t beat;
      beat.data = {rng.wide(), rng.wide(), rng.wide(), rng.wide()};
      beat.keep = '0;
      for (int i = 0; i < KEEP_W && KEEP_W * b + i < frame.size(); i++) begin
        beat.data[8 * i +: 8] = frame[KEEP_W * b + i];
        beat.keep[i] = 1'b1;
      end
      beat.last = b == beats - 1;
      beat.idle = b == 0 ? idle : 0;
      tx_queue.push_back(beat);
    end
  endfunction

  function automatic bytes_t garbage(int size);
    bytes_t frame;
    repeat (size)
      frame.push_back(8'(rng.next()));
    return frame;
  endfunction

  function automatic void send(rsc_flow flow, segment_t segment, int idle = 0);
    send_bytes(flow.build(segment), idle);
  endfunction

  function automatic void send_beat(bit [KEEP_W-1:0] keep, bit last, int idle = 0);
    tx_beat_t beat;
    beat.data = {rng.wide(), rng.wide(), rng.wide(), rng.wide()};
    beat.keep = keep;
    beat.last = last;
    beat.idle = idle;
    tx_queue.push_back(beat);
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_sent(int limit = 40000);
    longint start = cycle;
    while ((tx_queue.size() > 0 || tx_active) && cycle - start < limit)
      @(posedge core_clk);
    if (tx_queue.size() > 0 || tx_active)
      fail($sformatf("receive stream stalled with %0d beats waiting", tx_queue.size()));
  endtask

  // The queue may grow while the stream is held after a core reset
  task automatic wait_room(int beats);
    while (tx_queue.size() > beats && !rx_hold && !rx_hold_after_last)
      @(posedge core_clk);
  endtask

  // Everything sent has left and every aging close that can come has come
  task automatic wait_quiet(int limit = 40000);
    longint start;
    wait_sent(limit);
    start = cycle;
    forever begin
      longint settled = model.aging_settled(cycle);
      if (model.cfg.age_en && cycle >= settled)
        model.age_all(cycle);
      if (model.pld.size() == 0 && model.dsc.size() == 0 && (!model.cfg.age_en || cycle >= settled))
        break;
      if (cycle - start > limit) begin
        fail($sformatf("drain timed out with %0d payload beats and %0d descriptors still expected",
                       model.pld.size(), model.dsc.size()));
        if (model.pld.size() > 0)
          $display("  next payload beat: frame %0d %s", model.pld[0].frame, user_text(model.pld[0].user));
        if (model.dsc.size() > 0)
          $display("  next descriptor: %s", descriptor_text(model.dsc[0].beat0, model.dsc[0].beat1));
        model.pld.delete();
        model.dsc.delete();
        break;
      end
      @(posedge core_clk);
    end
  endtask

  // Configuration and counters

  task automatic wait_config_idle(string when);
    bit [31:0] status;
    int polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0])
      fail($sformatf("CFG_BUSY stuck at 1 %s", when));
  endtask

  // Configurations change at quiet times, so the model takes the new one at once
  task automatic configure(config_t value);
    model.set_config(value, cycle);
    ahb_write(REG_CTRL, {30'h0, value.age_en, value.merge_en});
    ahb_write(REG_TIMEOUT, 32'(value.timeout));
    ahb_write(REG_CAP_BYTES, 32'(value.cap_bytes));
    ahb_write(REG_CAP_SEGS, 32'(value.cap_segs));
    registers = value;
    wait_config_idle("after a configuration write");
    model.config_arrived(cycle);
  endtask

  task automatic wait_snapshot_idle(string when);
    bit [31:0] status;
    int polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
    if (status[1])
      fail($sformatf("SNAP_BUSY stuck at 1 %s", when));
  endtask

  task automatic read_counters(output bit [31:0] values[8]);
    ahb_write(REG_SNAPSHOT, 32'h1);
    wait_snapshot_idle("after a snapshot request");
    for (int i = 0; i < 8; i++)
      ahb_read(REG_COUNTERS + 12'(4 * i), values[i]);
  endtask

  function automatic string counter_name(int i);
    case (i)
      COUNT_RX: return "RX_FRAMES";
      COUNT_DROPPED: return "DROPPED_FRAMES";
      COUNT_UNPARSED: return "UNPARSED_FRAMES";
      COUNT_RECORDS: return "RECORDS";
      COUNT_MERGED: return "MERGED_SEGMENTS";
      COUNT_CLOSED: return "GROUPS_CLOSED";
      COUNT_AGING: return "AGING_CLOSES";
      default: return "VERDICT_ERRORS";
    endcase
  endfunction

  task automatic check_counters(string when);
    bit [31:0] values[8];
    wait_quiet();
    read_counters(values);
    for (int i = 0; i < 8; i++)
      if (values[i] !== model.counters[i])
        fail($sformatf("counter %s %s: expected %0d, seen %0d", counter_name(i), when, model.counters[i], values[i]));
  endtask

  // Word addresses of the register map, and what each reads at a quiet time after a snapshot
  function automatic bit register_mapped(bit [9:0] word);
    return word <= 10'h006 || word[9:3] == 7'h01;
  endfunction

  function automatic bit [31:0] register_value(bit [9:0] word);
    case (word)
      10'h000: return DESIGN_ID;
      10'h001: return {30'h0, registers.age_en, registers.merge_en};
      10'h002: return 32'(registers.timeout);
      10'h003: return 32'(registers.cap_bytes);
      10'h004: return 32'(registers.cap_segs);
      default: return word[9:3] == 7'h01 ? model.counters[word[2:0]] : 32'h0;
    endcase
  endfunction

  // Every mapped word and every word one address bit away from one, read, then the unmapped ones among them
  // written with ones, then all read again
  task automatic check_address_map();
    bit words[bit [9:0]];
    for (int word = 0; word < 16; word++)
      if (register_mapped(10'(word))) begin
        words[10'(word)] = 1'b1;
        for (int b = 0; b < 10; b++)
          words[10'(word) ^ (10'h1 << b)] = 1'b1;
      end
    foreach (words[word])
      ahb_expect({word, 2'b00}, register_value(word), $sformatf("word %h", word));
    foreach (words[word])
      if (!register_mapped(word))
        ahb_write({word, 2'b00}, 32'hFFFF_FFFF);
    foreach (words[word])
      ahb_expect({word, 2'b00}, register_value(word), $sformatf("word %h after writes to unmapped words", word));
  endtask

  // Close every open group by aging, so that its descriptor is checked
  task automatic flush_groups();
    config_t saved = registers;
    config_t value = registers;
    wait_quiet();
    value.age_en = 1'b1;
    value.timeout = 15'd0;
    configure(value);
    wait_quiet();
    if (model.open_groups() != 0)
      fail($sformatf("%0d groups still open after the aging flush", model.open_groups()));
    configure(saved);
  endtask

  function automatic config_t merging(bit [15:0] cap_bytes = CAP_BYTES_MAX, bit [15:0] cap_segs = 16'd64);
    config_t value = CONFIG_RESET;
    value.merge_en = 1'b1;
    value.cap_bytes = cap_bytes;
    value.cap_segs = cap_segs;
    return value;
  endfunction

  // Resets

  // Each ready output is sampled half a period after every edge that follows the release
  task automatic check_core_release();
    for (int count = 1; count <= CORE_READY_EDGES; count++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (rx_tready !== (count == CORE_READY_EDGES))
        fail($sformatf("rx_tready=%b after edge %0d of the core reset release, expected to rise after edge %0d",
                       rx_tready, count, CORE_READY_EDGES));
    end
  endtask

  // Before that edge ahb_hreadyout may be low only for a waiting transfer, which ready_checks covers
  task automatic check_fab_release();
    repeat (FAB_READY_EDGES)
      @(posedge fab_clk);
    @(negedge fab_clk);
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout=%b after edge %0d of the fabric reset release, expected 1", ahb_hreadyout,
                     FAB_READY_EDGES));
  endtask

  // Each reset moves a fraction of a period after an edge of its own clock, never on one
  task automatic core_reset(int cycles, bit wait_after = 1'b1);
    @(posedge core_clk);
    #(core_period * real'(rng.range(1, 9)) / 10.0);
    core_rst_n = 1'b0;
    rx_hold_after_last = 1'b1;
    repeat (cycles)
      @(posedge core_clk);
    #(core_period * real'(rng.range(1, 9)) / 10.0);
    core_rst_n = 1'b1;
    fork
      check_core_release();
    join_none
    if (wait_after)
      after_core_reset();
  endtask

  // The frame cut by the reset, or the next one, is discarded, and later frames wait for the configuration
  task automatic after_core_reset();
    model.set_config(registers, cycle);
    repeat (10)
      @(posedge fab_clk);
    wait_config_idle("after a core reset");
    model.config_arrived(cycle);
    rx_hold_after_last = 1'b0;
    rx_hold = 1'b0;
  endtask

  task automatic fab_reset(int cycles);
    fab_reset_fall();
    repeat (cycles)
      @(posedge fab_clk);
    fab_reset_rise();
  endtask

  task automatic fab_reset_fall();
    @(posedge fab_clk);
    #(fab_period * real'(rng.range(1, 9)) / 10.0);
    fab_rst_n = 1'b0;
    fab_fall_time = $realtime;
    ready_reported = 1'b0;
  endtask

  task automatic fab_reset_rise();
    #(fab_period * real'(rng.range(1, 9)) / 10.0);
    fab_rst_n = 1'b1;
    registers = CONFIG_RESET;
    fork
      check_fab_release();
    join_none
  endtask

  task automatic tap_reset(int cycles);
    @(posedge tck);
    #(tck_period * real'(rng.range(1, 9)) / 10.0);
    trst_n = 1'b0;
    repeat (cycles)
      @(posedge tck);
    #(tck_period * real'(rng.range(1, 9)) / 10.0);
    trst_n = 1'b1;
  endtask

  // Check that the fabric side holds its reset values, or those of writes that waited through the reset, and
  // reaches the core with them
  task automatic after_fab_reset(config_t value = CONFIG_RESET);
    registers = value;
    model.set_config(value, cycle);
    ahb_expect(REG_ID, DESIGN_ID, "ID in the first transfer after a fabric reset");
    ahb_expect(REG_CTRL, {30'h0, value.age_en, value.merge_en}, "CTRL after a fabric reset");
    ahb_expect(REG_TIMEOUT, 32'(value.timeout), "TIMEOUT after a fabric reset");
    ahb_expect(REG_CAP_BYTES, 32'(value.cap_bytes), "CAP_BYTES after a fabric reset");
    ahb_expect(REG_CAP_SEGS, 32'(value.cap_segs), "CAP_SEGS after a fabric reset");
    wait_config_idle("after a fabric reset");
    model.config_arrived(cycle);
  endtask

  // A TAP move in the first cycle after the reset, with idle cycles that absorb a release synchronizer
  task automatic after_tap_reset(string when);
    tap_idle(4);
    tap_expect_idcode(when);
  endtask

  task automatic power_up();
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (2)
          @(posedge core_clk);
        core_checks = 1'b1;
        repeat (14 + rng.range(0, 6))
          @(posedge core_clk);
        #(core_period * real'(rng.range(1, 9)) / 10.0);
        core_rst_n = 1'b1;
        check_core_release();
      end
      begin
        repeat (16 + rng.range(0, 4))
          @(posedge fab_clk);
        #(fab_period * real'(rng.range(1, 9)) / 10.0);
        fab_rst_n = 1'b1;
        check_fab_release();
      end
      begin
        repeat (2 + rng.range(0, 2))
          @(posedge tck);
        #(tck_period * real'(rng.range(1, 9)) / 10.0);
        trst_n = 1'b1;
      end
    join
    repeat (4)
      @(posedge core_clk);
    core_armed = 1'b1;
    fab_armed = 1'b1;
    tap_armed = 1'b1;
    wait_config_idle("after power-up");
    model.set_config(CONFIG_RESET, 0);
    model.config_arrived(cycle);
  endtask

  // Traffic generators

  rsc_flow pool[$];

  function automatic void make_pool(int flows, int groups, bit mixed_tunnels = 1'b1);
    int group_list[$];
    pool.delete();
    for (int i = 0; i < groups; i++)
      group_list.push_back(rng.range(0, (1 << GROUP_W) - 1));
    for (int i = 0; i < flows; i++) begin
      int kind = mixed_tunnels ? rng.range(0, 3) : 0;
      pool.push_back(make_flow(rng, group_list[i % groups], kind != 0, kind == 0 ? 0 : kind - 1));
    end
  endfunction

  function automatic bit slot_open(rsc_flow flow);
    bit [GROUP_W-1:0] group = flow.group();
    return model.lanes[group[GROUP_W-1:INDEX_W]].open[group[INDEX_W-1:0]];
  endfunction

  // One frame of a random mix of everything the merge rules look at
  function automatic void random_frame(rsc_flow flow, int max_length, bit insensitive = 1'b0);
    int choice = rng.range(0, 99);
    int length = rng.range(1, max_length);
    segment_t segment;

    if (insensitive) begin
      // a frame whose verdict does not depend on the configuration
      if (choice < 30) begin
        segment = flow.next(4);
        segment.defect = rng.range(DEFECT_ETHERTYPE, DEFECT_UDP_PORT);
        send(flow, segment);
      end else if (!slot_open(flow)) begin
        send(flow, flow.next(0));
      end else begin
        send_bytes(garbage(3));
      end
      return;
    end

    if (rng.chance(20))
      flow.ack += 32'(rng.range(0, 3000));
    if (rng.chance(30))
      flow.tsval += 32'(rng.range(0, 3));
    if (choice < 58) begin
      segment = flow.next(length, rng.chance(6) ? FLAGS_ACK | FLAGS_PSH : FLAGS_ACK);
    end else if (choice < 62) begin
      segment = flow.next(length);
      segment.seq += 32'(rng.range(1, 100));
      flow.seq = segment.seq + 32'(length);
    end else if (choice < 65) begin
      segment = flow.next(length);
      segment.seq -= 32'(rng.range(1, 2000));
      flow.seq = segment.seq + 32'(length);
    end else if (choice < 68) begin
      segment = flow.next(length);
      segment.ack -= 32'(rng.range(1, 100));
    end else if (choice < 71) begin
      segment = flow.next(length);
      segment.tsval -= 32'(rng.range(1, 5));
    end else if (choice < 75) begin
      segment = flow.next(0);
    end else if (choice < 78) begin
      segment = flow.next(length);
      segment.defect = DEFECT_CHECKSUM;
    end else if (choice < 81) begin
      bit [7:0] other[6] = '{FLAGS_FIN, FLAGS_SYN, FLAGS_RST, FLAGS_URG, FLAGS_ECE, FLAGS_CWR};
      segment = flow.next(length, FLAGS_ACK | other[rng.range(0, 5)]);
    end else if (choice < 84) begin
      segment = flow.next(length);
      segment.defect = rng.range(DEFECT_ETHERTYPE, DEFECTS - 1);
      if (!defect_applies(flow.geneve, segment.defect))
        segment.defect = DEFECT_UDP_PORT;
    end else if (choice < 86) begin
      int beats = (156 + length + KEEP_W - 1) / KEEP_W;
      void'(flow.next(length));
      for (int b = 0; b < beats; b++)
        send_beat(b == beats - 1 ? 64'h0000_0000_00FF_00FF : '1, b == beats - 1);
      return;
    end else if (choice < 89) begin
      segment = flow.next(length);
      segment.options = rng.range(OPTIONS_NONE, OPTIONS_LONG);
    end else begin
      segment = flow.next(rng.range(1, 9) | 1);
    end
    send(flow, segment, rng.chance(10) ? rng.range(1, 6) : 0);
  endfunction

  task automatic random_traffic(int frames, int max_length, bit insensitive = 1'b0);
    for (int i = 0; i < frames; i++) begin
      wait_room(16);
      random_frame(pool[rng.range(0, pool.size() - 1)], max_length, insensitive);
    end
  endtask

  // Back-to-back minimum segments, rate measured over the steady part
  task automatic line_rate(int flows_per_lane, int frames, string figure);
    rsc_flow flows[$];
    longint start_cycle = 0;
    longint start_beats = 0;
    longint rate;
    int warm = 40;
    configure(merging());
    if (flows_per_lane == 0) begin
      flows.push_back(make_flow(rng, rng.range(0, (1 << GROUP_W) - 1)));
    end else begin
      for (int k = 0; k < flows_per_lane; k++)
        for (int lane = 0; lane < LANES; lane++)
          flows.push_back(make_flow(rng, lane * FLOWS + (k * 37 + lane * 11) % FLOWS, k % 2 == 1));
    end
    for (int i = 0; i < frames; i++) begin
      rsc_flow flow = flows[i % flows.size()];
      wait_room(9);
      if (i == warm) begin
        start_cycle = cycle;
        start_beats = rx_beats;
      end
      send(flow, flow.next(4));
    end
    wait_sent();
    rate = (rx_beats - start_beats) * 1000 / (rx_last_cycle - start_cycle);
    $display("FIGURE %s %0d", figure, rate);
    if (rate < 833)
      fail($sformatf("%s is %0d, below 833", figure, rate));
    flush_groups();
    check_counters("after the line-rate run");
  endtask

  // Minimum segments back to back while groups close often. The feed keeps the receive queue full, and the rate
  // counts the beats taken in a fixed window after a warm-up.
  task automatic close_rate(int flow_count, int push_every, int bound, string figure);
    rsc_flow flows[$];
    longint start_beats = 0;
    longint window_beats = 0;
    longint rate;
    bit done = 1'b0;
    int sent = 0;
    string load = flow_count > 1 ? $sformatf("%0d flows in random order", flow_count)
                  : $sformatf("one flow with PSH on every %0d segments", push_every);
    step($sformatf("line rate with %s", load));
    for (int i = 0; i < flow_count; i++)
      flows.push_back(make_flow(rng, -1));

    fork
      while (!done) begin
        rsc_flow flow = flows[rng.range(0, flow_count - 1)];
        bit [7:0] flags = FLAGS_ACK;
        sent++;
        if (push_every > 0 && sent % push_every == 0)
          flags |= FLAGS_PSH;
        send(flow, flow.next(4, flags));
        wait_room(9);
      end
      begin
        wait_cycles(CLOSE_WARM_CYCLES);
        @(negedge core_clk);
        start_beats = rx_beats;
        wait_cycles(CLOSE_WINDOW_CYCLES);
        @(negedge core_clk);
        window_beats = rx_beats - start_beats;
        done = 1'b1;
      end
    join

    rate = window_beats * 1000 / CLOSE_WINDOW_CYCLES;
    $display("FIGURE %s %0d", figure, rate);
    if (rate < bound)
      report_error($sformatf("%s is %0d, below %0d: %0d beats in %0d cycles from %s", figure, rate, bound,
                             window_beats, CLOSE_WINDOW_CYCLES, load));
    wait_sent();
    flush_groups();
  endtask

  task automatic test_closes();
    configure(merging());
    close_rate(1024, 0, 833, "closes_beats_per_kcycle");
    close_rate(512, 0, 833, "closes_512_beats_per_kcycle");
    close_rate(1, 4, 833, "closes_psh4_beats_per_kcycle");
    close_rate(1, 8, 833, "closes_psh8_beats_per_kcycle");
    close_rate(1, 2, 750, "closes_psh2_beats_per_kcycle");
    check_counters("after the close-rate runs");
  endtask

  // Frames whose last beat the source still holds, the one on rx_ included
  function automatic int frames_waiting();
    int count = int'(tx_active && tx_beat.last);
    foreach (tx_queue[i])
      count += int'(tx_queue[i].last);
    return count;
  endfunction

  // Frame n of the window falls due floor(18n / 5) cycles after its start, which is five minimum frames in 18
  // cycles or 0.833 beats a cycle. Frames are queued at the falling edge, so they never race the driver, and
  // a frame that falls due while rx_tready is low waits in the source behind the others.
  task automatic paced_window(rsc_flow flow, int push_every, output int backlog, output longint beats);
    longint start;
    longint start_beats;
    @(negedge core_clk);
    start = cycle;
    start_beats = rx_beats;
    for (int n = 0; 18 * n / 5 < BACKLOG_WINDOW_CYCLES; n++) begin
      bit [7:0] flags = FLAGS_ACK;
      if (push_every > 0 && (n + 1) % push_every == 0)
        flags |= FLAGS_PSH;
      while (cycle - start < 18 * n / 5)
        @(negedge core_clk);
      send(flow, flow.next(4, flags));
    end
    while (cycle - start < BACKLOG_WINDOW_CYCLES)
      @(negedge core_clk);
    backlog = frames_waiting();
    beats = rx_beats - start_beats;
  endtask

  // Frames back to back with rx_tvalid held high, until the last one is taken. The burst runs on to a PSH
  // segment, so the window after it starts on a closed group whatever the rate reached.
  task automatic full_rate_burst(rsc_flow flow, int push_every, int cycles);
    longint start = cycle;
    int sent = 0;
    while (cycle - start < cycles || sent % push_every != 0) begin
      sent++;
      send(flow, flow.next(4, sent % push_every == 0 ? FLAGS_ACK | FLAGS_PSH : FLAGS_ACK));
      wait_room(9);
    end
    wait_sent();
  endtask

  task automatic test_line_rate_backlog();
    rsc_flow flow = make_flow(rng, -1);
    int backlog[2];
    longint beats[2];
    int worst;
    string figures;
    configure(merging());

    // The first window starts from a core reset, with the frame that the walker discards after it
    wait_quiet();
    core_reset(16);
    send_bytes(garbage(2));

    step("one flow at line rate with PSH on every fourth segment");
    paced_window(flow, 4, backlog[0], beats[0]);
    wait_quiet();

    // The second phase follows the first once it has drained, with no reset between them
    step("a full-rate burst with PSH on every third segment, then line rate without PSH");
    full_rate_burst(flow, 3, BACKLOG_BURST_CYCLES);
    paced_window(flow, 0, backlog[1], beats[1]);

    worst = backlog[0] > backlog[1] ? backlog[0] : backlog[1];
    figures = $sformatf("phase A %0d frames waiting, %0d beats per 1000 cycles; phase B %0d frames, %0d beats",
                        backlog[0], beats[0] * 1000 / BACKLOG_WINDOW_CYCLES, backlog[1],
                        beats[1] * 1000 / BACKLOG_WINDOW_CYCLES);
    $display("FIGURE line_rate_backlog_frames %0d", worst);
    $display("bench: line-rate backlog: %s", figures);
    if (worst > BACKLOG_LIMIT)
      report_error($sformatf("line_rate_backlog_frames is %0d, above %0d: %s", worst, BACKLOG_LIMIT, figures));
    wait_sent();
    flush_groups();
    check_counters("after the line-rate backlog runs");
  endtask

  // Runs

  task automatic test_merge_rules();
    rsc_flow a;
    rsc_flow b;
    rsc_flow c;
    segment_t segment;
    bit [7:0] other[6] = '{FLAGS_FIN, FLAGS_SYN, FLAGS_RST, FLAGS_URG, FLAGS_ECE, FLAGS_CWR};
    configure(merging());

    step("in-order growth closed by PSH, and PSH on an empty slot");
    a = make_flow(rng, 9'h011);
    send(a, a.next(100));
    send(a, a.next(50));
    send(a, a.next(7));
    send(a, a.next(30, FLAGS_ACK | FLAGS_PSH));
    send(a, a.next(30, FLAGS_ACK | FLAGS_PSH));

    step("sequence gap forward and a retransmission");
    a = make_flow(rng, 9'h022);
    send(a, a.next(40));
    segment = a.next(40);
    segment.seq += 32'd8;
    send(a, segment);
    a.seq = segment.seq + 32'd40;
    send(a, a.next(40));
    segment = a.next(40);
    segment.seq -= 32'd80;
    send(a, segment);
    a.seq = segment.seq + 32'd40;

    step("ACK and TSval equal, forward by up to 2^31 - 1, and back");
    a = make_flow(rng, 9'h033);
    send(a, a.next(20));
    send(a, a.next(20));
    a.ack += 32'h7FFF_FFFF;
    a.tsval += 32'h7FFF_FFFF;
    send(a, a.next(20));
    segment = a.next(20);
    segment.ack -= 32'd1;
    send(a, segment);
    send(a, a.next(20));
    segment = a.next(20);
    segment.tsval -= 32'd1;
    send(a, segment);
    send(a, a.next(20));
    a.ack += 32'h8000_0000;
    send(a, a.next(20));

    step("every flag other than ACK and PSH, and no ACK at all");
    a = make_flow(rng, 9'h044);
    foreach (other[i]) begin
      send(a, a.next(10));
      send(a, a.next(10, FLAGS_ACK | other[i]));
    end
    send(a, a.next(10));
    send(a, a.next(10, FLAGS_PSH));
    send(a, a.next(10, 8'h00));

    step("zero-length segments never merge, even in sequence");
    a = make_flow(rng, 9'h055);
    send(a, a.next(0));
    send(a, a.next(16));
    send(a, a.next(0));
    send(a, a.next(0));
    send(a, a.next(16));
    send(a, a.next(16));

    step("a wrong TCP checksum closes the group and is delivered");
    a = make_flow(rng, 9'h066);
    send(a, a.next(24));
    segment = a.next(24);
    segment.defect = DEFECT_CHECKSUM;
    send(a, segment);
    send(a, a.next(24));
    segment = a.next(24);
    segment.defect = DEFECT_CHECKSUM;
    send(a, segment);

    step("option layouts other than NOP, NOP, timestamp");
    a = make_flow(rng, 9'h077);
    for (int options = OPTIONS_NONE; options <= OPTIONS_LONG; options++) begin
      send(a, a.next(12));
      segment = a.next(12);
      segment.options = options;
      send(a, segment);
    end

    step("the urgent pointer enters the checksum with URG clear, one bit at a time");
    a = make_flow(rng, 9'h0E4);
    send(a, a.next(20));
    for (int k = 0; k < 16; k++) begin
      segment = a.next(20);
      segment.urgent = 16'h1 << k;
      send(a, segment);
    end
    for (int k = 0; k < 16; k++) begin
      bytes_t frame;
      int at = a.tcp_offset() + (k < 8 ? 19 : 18);
      segment = a.next(20);
      segment.urgent = 16'hA5C3;
      frame = a.build(segment);
      frame[at] ^= 8'h1 << (k % 8);
      send_bytes(frame);
      send(a, a.next(20));
    end

    step("two flows on one slot, and flows that differ only outside the inner header");
    a = make_flow(rng, 9'h188);
    b = make_flow(rng, 9'h188);
    send(a, a.next(64));
    send(a, a.next(64));
    send(b, b.next(64));
    send(a, a.next(64));
    send(b, b.next(64));
    send(b, b.next(64));
    c = make_flow(rng, -1);
    c.src = a.src;
    c.dst = a.dst;
    c.sport = a.sport;
    c.dport = a.dport;
    c.seq = a.seq;
    c.ack = a.ack;
    c.tsval = a.tsval;
    while (c.group() != a.group())
      c.udp_sport += 16'd1;
    send(c, c.next(64));
    send(a, a.next(64));
    send(a, a.next(64));

    step("interleaved flows of one lane");
    a = make_flow(rng, 9'h0C1);
    b = make_flow(rng, 9'h0C5);
    c = make_flow(rng, 9'h0C9);
    for (int i = 0; i < 6; i++) begin
      send(a, a.next(33));
      send(b, b.next(34));
      send(c, c.next(35));
    end
    wait_quiet();

    step("merging disabled closes every group that a record meets");
    configure(CONFIG_RESET);
    send(a, a.next(33));
    send(b, b.next(34));
    send(c, c.next(35));
    send(a, a.next(33));
    wait_quiet();
    configure(merging());

    step("a random mix with collisions, under small caps");
    configure(merging(16'd700, 16'd6));
    a = make_flow(rng, 9'h0D0);
    for (int i = 0; i < 7; i++)
      send(a, a.next(10));
    make_pool(14, 9);
    random_traffic(frame_count > 0 ? frame_count : 260, 200);
    flush_groups();
    check_counters("after the merge rules");

    for (int cause = 1; cause < 8; cause++)
      if (model.cause_seen[cause] == 0)
        fail($sformatf("no close with cause %0d was exercised", cause));
    for (int disp = 0; disp < 4; disp++)
      if (model.disp_seen[disp] == 0)
        fail($sformatf("no verdict with disposition %0d was exercised", disp));
  endtask

  // A tkeep that breaks the packing rules, for a last beat or for any other beat
  function automatic bit [KEEP_W-1:0] broken_keep(bit last);
    int shift = rng.range(1, KEEP_W - 2);
    case (rng.range(0, 2))
      0: return last ? '0 : ~(KEEP_W'(1) << rng.range(0, KEEP_W - 1));
      1: return last ? ~({KEEP_W{1'b1}} >> shift) : {KEEP_W{1'b1}} >> shift;
      default: return ({KEEP_W{1'b1}} >> shift) & ~(KEEP_W'(1) << rng.range(0, KEEP_W - 2 - shift));
    endcase
  endfunction

  // A frame of the flow that is dropped at its first, second or a later beat, or a lone broken beat. The
  // flow takes back the sequence space, because a dropped frame never reaches a lane.
  function automatic void send_dropped(rsc_flow flow, int idle);
    int choice = rng.range(0, 9);
    segment_t segment;
    bytes_t frame;
    int beats;
    int at;

    // A lone broken beat is drawn four times in ten, because it is the drop that most often brings the write
    // address back into the bank it has just written
    if (choice < 4) begin
      send_beat(broken_keep(1'b1), 1'b1, idle);
      return;
    end

    segment = flow.next(choice >= 8 ? 4 + KEEP_W * rng.range(0, 2) : 4);
    flow.seq = segment.seq;
    frame = flow.build(segment);
    beats = (frame.size() + KEEP_W - 1) / KEEP_W;
    at = choice >= 8 ? rng.range(2, beats - 1) : (choice - 4) / 2;
    send_bytes(frame, idle);
    tx_queue[tx_queue.size() - beats + at].keep = broken_keep(at == beats - 1);
  endfunction

  // Runs of one to three dropped frames among minimum segments of several flows, each run followed by a kept
  // frame. The receive queue never empties and DMA is always ready, so the write address rewinds while the
  // payload stream reads the ring at full rate.
  task automatic dropped_at_full_rate(int frames);
    rsc_flow flows[$];
    rsc_flow flow;
    int sent = 0;
    step("dropped frames among back-to-back minimum segments, DMA always ready");
    pld_ready_percent = 100;
    dsc_ready_percent = 100;
    for (int i = 0; i < 8; i++)
      flows.push_back(make_flow(rng, -1));

    // A one-cycle gap comes ahead of a quarter of the frames
    while (sent < frames) begin
      repeat (rng.range(1, 3)) begin
        send_dropped(flows[rng.range(0, flows.size() - 1)], int'(rng.chance(25)));
        sent++;
        wait_room(9);
      end
      repeat (rng.range(1, 4)) begin
        flow = flows[rng.range(0, flows.size() - 1)];
        send(flow, flow.next(4), int'(rng.chance(25)));
        sent++;
        wait_room(9);
      end
    end

    wait_sent();
    flush_groups();
    check_counters("after the dropped frames at full rate");
  endtask

  task automatic test_frames();
    rsc_flow a;
    rsc_flow flows[4];
    segment_t segment;
    bytes_t frame;
    int lengths[8] = '{1, 3, 5, 2, 7, 64, 63, 129};
    configure(merging());

    step("VXLAN and Geneve with 0, 4 and 8 option bytes");
    for (int kind = 0; kind < 4; kind++)
      flows[kind] = make_flow(rng, 9'h020 + 9'(kind * 4), kind != 0, kind == 0 ? 0 : kind - 1);
    for (int i = 0; i < 4; i++)
      foreach (flows[kind])
        send(flows[kind], flows[kind].next(4 + 16 * i));

    step("every header check on every tunnel, around an open group");
    foreach (flows[kind]) begin
      a = flows[kind];
      send(a, a.next(10));
      for (int defect = DEFECT_ETHERTYPE; defect < DEFECTS; defect++) begin
        if (!defect_applies(a.geneve, defect))
          continue;
        segment = a.next(10);
        segment.defect = defect;
        a.seq = segment.seq;
        send(a, segment);
      end
      send(a, a.next(10));
    end
    send_bytes(garbage(1));
    for (int size = 14; size < 200; size += 37) begin
      frame = a.build(a.next(60));
      a.seq -= 32'd60;
      while (frame.size() > size)
        void'(frame.pop_back());
      send_bytes(frame);
    end
    send(a, a.next(10));

    step("dropped frames never reach a lane, so the group continues behind them");
    a = make_flow(rng, 9'h141);
    send(a, a.next(100));
    frame = a.build(a.next(100));
    a.seq -= 32'd100;
    for (int b = 0; b < 5; b++)
      send_beat(b == 4 ? 64'h0000_0000_0F0F_FFFF : '1, b == 4);
    send_beat('1, 1'b0);
    send_beat(64'h0000_FFFF_0000_FFFF, 1'b0);
    send_beat(64'h0000_0000_0000_00FF, 1'b1);
    send_beat('1, 1'b0);
    send_beat('0, 1'b1);
    send_beat(64'h8000_0000_0000_0000, 1'b1);
    for (int b = 0; b < MAX_FRAME_BEATS + 1; b++)
      send_beat('1, b == MAX_FRAME_BEATS);
    send_bytes(frame);
    send(a, a.next(100));
    wait_quiet();

    step("odd lengths fold byte-swapped, an all-zero payload sums to zero");
    a = make_flow(rng, 9'h0F3);
    foreach (lengths[i])
      send(a, a.next(lengths[i]));
    a = make_flow(rng, 9'h0F7);
    for (int i = 0; i < 3; i++) begin
      segment = a.next(i + 5);
      segment.fill = 32'h0;
      send(a, segment);
    end

    step("the largest frame, a beat-aligned frame and gaps inside frames");
    a = make_flow(rng, 9'h1FE, 1'b1, 2);
    send(a, a.next(MAX_FRAME_BEATS * KEEP_W - 164));
    send(a, a.next(KEEP_W * 5 - 164));
    rx_gap_percent = 30;
    for (int i = 0; i < 6; i++)
      send(a, a.next(rng.range(100, 400)));
    wait_quiet();
    rx_gap_percent = 0;
    flush_groups();
    check_counters("after the frame checks");

    dropped_at_full_rate(5000);
  endtask

  task automatic test_caps();
    rsc_flow a;
    int big = MAX_FRAME_BEATS * KEEP_W - 156;

    step("byte cap exactly reached, one byte over, and a record as long as the cap");
    configure(merging(16'd40, 16'd64));
    a = make_flow(rng, 9'h015);
    send(a, a.next(10));
    send(a, a.next(20));
    send(a, a.next(10));
    send(a, a.next(10));
    send(a, a.next(20));
    send(a, a.next(11));
    send(a, a.next(40));
    send(a, a.next(41));
    send(a, a.next(39));
    send(a, a.next(1));
    send(a, a.next(39));

    step("groups landing exactly on the byte cap in every lane, for two caps");
    for (int lane = 0; lane < LANES; lane++) begin
      a = make_flow(rng, lane * FLOWS + 21 + 9 * lane);
      send(a, a.next(10));
      send(a, a.next(20));
      send(a, a.next(10));
      send(a, a.next(39));
      send(a, a.next(1));
    end
    wait_quiet();
    configure(merging(16'd1500, 16'd64));
    for (int lane = 0; lane < LANES; lane++) begin
      a = make_flow(rng, lane * FLOWS + 77 - 5 * lane);
      send(a, a.next(700));
      send(a, a.next(800));
      send(a, a.next(1499));
      send(a, a.next(1));
    end

    step("segment cap, and caps too small to open a group");
    wait_quiet();
    configure(merging(CAP_BYTES_MAX, 16'd3));
    for (int i = 0; i < 8; i++)
      send(a, a.next(5));
    wait_quiet();
    configure(merging(CAP_BYTES_MAX, 16'd2));
    for (int i = 0; i < 5; i++)
      send(a, a.next(5));
    wait_quiet();
    configure(merging(CAP_BYTES_MAX, 16'd1));
    for (int i = 0; i < 3; i++)
      send(a, a.next(5));
    wait_quiet();
    configure(merging(CAP_BYTES_MAX, 16'd0));
    for (int i = 0; i < 3; i++)
      send(a, a.next(5));
    wait_quiet();

    step("a group landing exactly on 65425 bytes, then one that would pass it by one byte");
    configure(merging());
    a = make_flow(rng, 9'h1A6);
    for (int i = 0; i < 4; i++)
      send(a, a.next(big));
    send(a, a.next(int'(CAP_BYTES_MAX) - 4 * big));
    for (int i = 0; i < 4; i++)
      send(a, a.next(big));
    send(a, a.next(int'(CAP_BYTES_MAX) - 4 * big + 1));
    flush_groups();
    check_counters("after the cap checks");
  endtask

  task automatic test_aging();
    rsc_flow idle_flows[$];
    rsc_flow busy_flows[$];
    rsc_flow lone;
    longint start;
    longint phase[4];
    config_t value = merging();
    value.age_en = 1'b1;
    value.timeout = 15'd8;
    configure(value);

    step("idle groups in every lane close by aging while busy ones keep merging");
    for (int lane = 0; lane < LANES; lane++) begin
      idle_flows.push_back(make_flow(rng, lane * FLOWS + 3 + lane));
      busy_flows.push_back(make_flow(rng, lane * FLOWS + 60 + lane));
    end
    foreach (idle_flows[i])
      send(idle_flows[i], idle_flows[i].next(20));
    for (int step = 0; step < 12; step++) begin
      foreach (busy_flows[i])
        send(busy_flows[i], busy_flows[i].next(8));
      wait_cycles(150);
    end

    step("segments after the timeout open new groups");
    foreach (idle_flows[i])
      send(idle_flows[i], idle_flows[i].next(20));
    foreach (busy_flows[i])
      send(busy_flows[i], busy_flows[i].next(8, FLAGS_ACK | FLAGS_PSH));
    wait_quiet();

    step("no aging while AGE_EN is clear");
    value.age_en = 1'b0;
    configure(value);
    foreach (idle_flows[i])
      send(idle_flows[i], idle_flows[i].next(20));
    wait_cycles(1500);
    foreach (idle_flows[i])
      send(idle_flows[i], idle_flows[i].next(20));
    wait_quiet();
    check_counters("after the aging checks");
    flush_groups();
    check_counters("after the aging flush");

    step("a timeout with bit 7 set keeps groups that are updated in time, and closes idle ones");
    value.age_en = 1'b1;
    value.timeout = 15'h00A5;
    configure(value);
    foreach (idle_flows[i])
      send(idle_flows[i], idle_flows[i].next(20));
    foreach (busy_flows[i])
      send(busy_flows[i], busy_flows[i].next(8));
    for (int round = 0; round < 2; round++) begin
      wait_cycles(5000);
      foreach (busy_flows[i])
        send(busy_flows[i], busy_flows[i].next(8));
    end
    wait_cycles(1500);
    foreach (busy_flows[i])
      send(busy_flows[i], busy_flows[i].next(8, FLAGS_ACK | FLAGS_PSH));
    wait_quiet();

    step("groups at every offset of a block, and lone groups at every offset between empty blocks");
    value.timeout = 15'd16;
    configure(value);
    idle_flows.delete();
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset < 8; offset++) begin
        idle_flows.push_back(make_flow(rng, lane * FLOWS + 24 + offset));
        idle_flows.push_back(make_flow(rng, lane * FLOWS + 17 * offset));
      end
    foreach (idle_flows[i])
      send(idle_flows[i], idle_flows[i].next(12));
    wait_sent();
    wait_cycles(64 * int'(value.timeout) + int'(AGING_LATE + AGING_SLACK));
    wait_quiet();

    step("idle groups above a group that keeps merging in the same block");
    idle_flows.delete();
    busy_flows.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      busy_flows.push_back(make_flow(rng, lane * FLOWS + 30));
      idle_flows.push_back(make_flow(rng, lane * FLOWS + 31));
      for (int offset = 1; offset < 8; offset++) begin
        busy_flows.push_back(make_flow(rng, lane * FLOWS + 16 * offset + offset - 1));
        idle_flows.push_back(make_flow(rng, lane * FLOWS + 16 * offset + offset));
      end
    end
    foreach (busy_flows[i])
      send(busy_flows[i], busy_flows[i].next(8));
    foreach (idle_flows[i])
      send(idle_flows[i], idle_flows[i].next(12));
    for (int round = 0; round < 5; round++) begin
      wait_sent();
      wait_cycles(300);
      foreach (busy_flows[i])
        send(busy_flows[i], busy_flows[i].next(8));
    end
    foreach (busy_flows[i])
      send(busy_flows[i], busy_flows[i].next(8, FLAGS_ACK | FLAGS_PSH));
    wait_quiet();
    flush_groups();
    check_counters("after the scanner checks");

    // The busy groups grow by one segment every twelve cycles, so the segment cap is lifted to keep them open
    step("idle groups close by aging while their lane takes a record every three cycles");
    value = merging(CAP_BYTES_MAX, 16'hFFFF);
    value.age_en = 1'b1;
    value.timeout = 15'd3;
    configure(value);
    for (int lane = 0; lane < LANES; lane++) begin
      idle_flows.delete();
      busy_flows.delete();
      for (int i = 0; i < 4; i++)
        busy_flows.push_back(make_flow(rng, lane * FLOWS + 64 + 2 * i));
      for (int i = 0; i < 12; i++)
        idle_flows.push_back(make_flow(rng, lane * FLOWS + 8 * i + 1));
      for (int i = 0; i < 330; i++) begin
        wait_room(9);
        if (i % 12 == 5 && i / 12 < 12)
          send(idle_flows[i / 12], idle_flows[i / 12].next(12));
        else
          send(busy_flows[i % 4], busy_flows[i % 4].next(4));
      end
      wait_quiet();
    end
    check_counters("after aging under load");

    // With one slot open in its lane the scanner reads that slot every cycle, so the close follows a tick step by
    // a fixed time. Slot 31 is the last of its block, so a block search that first lands on a lower slot shows as
    // a close one cycle later.
    step("a lone group closes at the same point of the tick wherever its segment falls in the tick");
    flush_groups();
    value = merging();
    value.age_en = 1'b1;
    value.timeout = 15'd2;
    configure(value);
    lone = make_flow(rng, 3 * FLOWS + 31);
    start = cycle;
    for (int shift = 0; shift < 4; shift++) begin
      if (model.open_groups() != 0)
        fail($sformatf("bench: %0d groups open before the lone group's segment", model.open_groups()));
      while ((cycle - start) % AGE_TICK_CYCLES != shift)
        wait_cycles(1);
      aging_offer[lone.group()] = -1;
      send(lone, lone.next(12));
      wait_sent();
      for (int waited = 0; aging_offer[lone.group()] < 0 && waited < LONE_CLOSE_CYCLES; waited++)
        wait_cycles(1);
      wait_quiet();
      if (aging_offer[lone.group()] < 0) begin
        fail($sformatf("the lone group did not close by aging within %0d cycles", LONE_CLOSE_CYCLES));
        continue;
      end
      phase[shift] = (aging_offer[lone.group()] - start) % AGE_TICK_CYCLES;
      if (phase[shift] != phase[0])
        fail($sformatf("lone group sent %0d cycles into the tick closed at cycle %0d of the tick, not %0d", shift,
                       phase[shift], phase[0]));
    end
    check_counters("after the lone groups");
  endtask

  // The new flow takes the slot of group 0AB, so the close of the old group is queued in the cycle its OPEN frame
  // pairs. The descriptor stream stays stalled until well after the OPEN frame could have left.
  task automatic open_behind_own_close();
    bit [GROUP_W-1:0] group = 9'h0AB;
    rsc_flow a = make_flow(rng, group);
    rsc_flow b = make_flow(rng, group);
    step("an OPEN frame waits behind the close of its own group number");
    send(a, a.next(30));
    send(a, a.next(30));
    wait_quiet();
    dsc_stall = 1'b1;
    send(b, b.next(30));
    send(a, a.next(30, FLAGS_ACK | FLAGS_PSH));
    wait_sent();
    wait_cycles(300);

    if (dma_dsc_tvalid !== 1'b1 || dma_dsc_tlast !== 1'b0 || dma_dsc_tdata[GROUP_W-1:0] !== group)
      fail($sformatf("close of group %0d not offered on the stalled descriptor stream: tvalid=%b tlast=%b group=%0d",
                     group, dma_dsc_tvalid, dma_dsc_tlast, dma_dsc_tdata[GROUP_W-1:0]));
    if (model.pld.size() == 0 || !model.pld[0].first || model.pld[0].user.group != group)
      fail($sformatf("OPEN frame of group %0d left while the close of the old group %0d waited on the descriptor stream",
                     group, group));
    else if (dma_pld_tvalid === 1'b1)
      fail($sformatf("OPEN frame of group %0d offered while the close of the old group %0d waits", group, group));
    dsc_stall = 1'b0;
    wait_quiet();
  endtask

  task automatic test_backpressure();
    configure(merging());
    make_pool(16, 10);

    step("random ready on either stream and on both");
    pld_ready_percent = 40;
    random_traffic(90, 300);
    wait_quiet();
    pld_ready_percent = 100;
    dsc_ready_percent = 20;
    random_traffic(90, 300);
    wait_quiet();
    pld_ready_percent = 60;
    dsc_ready_percent = 50;
    random_traffic(90, 300);
    wait_quiet();
    pld_ready_percent = 100;
    dsc_ready_percent = 100;

    step("every lane in turn takes records while its verdicts wait for a slow payload stream");
    for (int lane = 0; lane < LANES; lane++) begin
      pool.delete();
      for (int i = 0; i < 6; i++)
        pool.push_back(make_flow(rng, lane * FLOWS + 40 + 3 * (i % 4)));
      pld_ready_percent = 30;
      random_traffic(60, 60);
      wait_quiet();
    end
    pld_ready_percent = 100;
    make_pool(16, 10);

    open_behind_own_close();

    step("a long payload stall fills the ring and stops the receive stream");
    pld_stall = 1'b1;
    fork
      random_traffic(60, 600);
      begin
        wait_cycles(800);
        pld_stall = 1'b0;
      end
    join
    wait_quiet();
    flush_groups();
    check_counters("after the backpressure checks");
  endtask

  task automatic test_own_close();
    configure(merging());
    open_behind_own_close();
    flush_groups();
    check_counters("after the OPEN frame behind its own group's close");
  endtask

  task automatic test_registers();
    bit [11:0] unmapped[6] = '{12'h01C, 12'h040, 12'h044, 12'h100, 12'h804, 12'hFFC};
    bit [31:0] data;
    bit [31:0] earlier[8];
    bit [31:0] after[8];
    rsc_flow a;

    step("reset values");
    ahb_expect(REG_ID, DESIGN_ID, "ID");
    ahb_expect(REG_CTRL, 32'h0, "CTRL");
    ahb_expect(REG_TIMEOUT, 32'h100, "TIMEOUT");
    ahb_expect(REG_CAP_BYTES, 32'd65425, "CAP_BYTES");
    ahb_expect(REG_CAP_SEGS, 32'd64, "CAP_SEGS");
    ahb_expect(REG_STATUS, 32'h0, "STATUS");
    for (int i = 0; i < 8; i++)
      ahb_expect(REG_COUNTERS + 12'(4 * i), 32'h0, counter_name(i));

    step("field widths, the byte cap clamp and read-only registers");
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    ahb_expect(REG_CTRL, 32'h3, "CTRL written with ones");
    ahb_write(REG_TIMEOUT, 32'hFFFF_FFFF);
    ahb_expect(REG_TIMEOUT, 32'h7FFF, "TIMEOUT written with ones");
    ahb_write(REG_CAP_SEGS, 32'hFFFF_FFFF);
    ahb_expect(REG_CAP_SEGS, 32'hFFFF, "CAP_SEGS written with ones");
    ahb_write(REG_CAP_BYTES, 32'hFFFF_FFFF);
    ahb_expect(REG_CAP_BYTES, 32'd65425, "CAP_BYTES written with ones");
    ahb_write(REG_CAP_BYTES, 32'd65426);
    ahb_expect(REG_CAP_BYTES, 32'd65425, "CAP_BYTES written with 65426");
    ahb_write(REG_CAP_BYTES, 32'd65425);
    ahb_expect(REG_CAP_BYTES, 32'd65425, "CAP_BYTES written with 65425");
    ahb_write(REG_CAP_BYTES, 32'd65424);
    ahb_expect(REG_CAP_BYTES, 32'd65424, "CAP_BYTES written with 65424");
    ahb_write(REG_CAP_BYTES, 32'hFFFF_0064);
    ahb_expect(REG_CAP_BYTES, 32'd100, "CAP_BYTES written with FFFF0064");
    ahb_write(REG_CAP_BYTES, 32'h0);
    ahb_expect(REG_CAP_BYTES, 32'h0, "CAP_BYTES written with 0");
    ahb_write(REG_TIMEOUT, 32'h0000_5A5A);
    ahb_expect(REG_TIMEOUT, 32'h5A5A, "TIMEOUT");
    ahb_write(REG_CAP_SEGS, 32'h0000_A5A5);
    ahb_expect(REG_CAP_SEGS, 32'hA5A5, "CAP_SEGS");
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, DESIGN_ID, "ID after a write");
    ahb_write(REG_STATUS, 32'h3);
    ahb_expect(REG_SNAPSHOT, 32'h0, "SNAPSHOT read");
    ahb_write(REG_COUNTERS, 32'h1234);
    ahb_expect(REG_COUNTERS, 32'h0, "RX_FRAMES after a write");

    step("unmapped addresses, and writes that must not land");
    ahb_write(REG_CTRL, 32'h1);
    foreach (unmapped[i]) begin
      bit [11:0] address = unmapped[i];
      ahb_write(address, 32'hFFFF_FFFF);
      ahb_expect(address, 32'h0, $sformatf("unmapped %h", address));
    end
    ahb_transfer(1'b1, REG_CTRL, 32'h2, data, 3'd2, 2'b00);
    ahb_transfer(1'b1, REG_CTRL, 32'h2, data, 3'd2, 2'b10, 1'b0);
    ahb_transfer(1'b1, REG_CTRL, 32'h2, data, 3'd2, 2'b01);
    ahb_expect(REG_CTRL, 32'h1, "CTRL after idle, busy and unselected writes");

    step("every access is a word access");
    ahb_transfer(1'b1, REG_CAP_SEGS + 12'd1, 32'h0000_0123, data, 3'd0);
    ahb_expect(REG_CAP_SEGS, 32'h123, "CAP_SEGS after a byte-sized write");
    ahb_transfer(1'b1, REG_TIMEOUT + 12'd2, 32'h0000_0456, data, 3'd1, 2'b11);
    ahb_expect(REG_TIMEOUT, 32'h456, "TIMEOUT after a halfword sequential write");
    ahb_transfer(1'b0, REG_ID + 12'd3, 32'h0, data, 3'd0);
    if (data !== DESIGN_ID)
      fail($sformatf("byte read of ID: expected %h, seen %h", DESIGN_ID, data));

    step("accesses whose address phase waits while another slave holds the bus");
    for (int waits = 1; waits <= 3; waits++) begin
      bit [31:0] value = 32'(16'h1111 * waits);
      ahb_transfer_behind(1'b1, REG_TIMEOUT, value, ~value, waits, data);
      ahb_expect(REG_TIMEOUT, value & 32'h7FFF, $sformatf("TIMEOUT written behind %0d wait states", waits));
      ahb_transfer_behind(1'b0, REG_CAP_SEGS, 32'h0, 32'hFFFF_FFFF, waits, data);
      if (data !== 32'h123)
        fail($sformatf("CAP_SEGS read behind %0d wait states: expected 00000123, seen %h", waits, data));
    end

    step("CFG_BUSY from the write on, and the last of two quick writes reaches the core");
    ahb_write_read(REG_CAP_SEGS, 32'd5, REG_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("CFG_BUSY not set right after a write: STATUS=%h", data));
    ahb_write(REG_CAP_SEGS, 32'd3);
    ahb_write(REG_CAP_BYTES, 32'd65425);
    ahb_write(REG_TIMEOUT, 32'h100);
    ahb_write(REG_CTRL, 32'h1);
    registers = merging(CAP_BYTES_MAX, 16'd3);
    model.set_config(registers, 0);
    wait_config_idle("after quick writes");
    model.config_arrived(cycle);
    a = make_flow(rng, 9'h0B7);
    for (int i = 0; i < 7; i++)
      send(a, a.next(9));

    step("counters after a known mix, and SNAP_BUSY");
    make_pool(8, 6);
    random_traffic(80, 120);
    check_counters("after traffic");
    read_counters(earlier);
    random_traffic(20, 120);
    wait_quiet();
    ahb_transfer_behind(1'b1, REG_SNAPSHOT, 32'h0, 32'hFFFF_FFFF, 2, data);
    ahb_expect(REG_STATUS, 32'h0, "STATUS after SNAPSHOT written with 0 behind wait states");
    for (int i = 0; i < 8; i++)
      ahb_expect(REG_COUNTERS + 12'(4 * i), earlier[i],
                 $sformatf("%s after SNAPSHOT written with 0 behind wait states", counter_name(i)));
    ahb_write_read(REG_SNAPSHOT, 32'h1, REG_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("SNAP_BUSY not set right after a snapshot request: STATUS=%h", data));
    ahb_write(REG_SNAPSHOT, 32'h1);
    ahb_read(REG_COUNTERS, data);
    if (data !== earlier[COUNT_RX] && data !== model.counters[COUNT_RX])
      fail($sformatf("RX_FRAMES during a snapshot: %0d is neither the old %0d nor the new %0d", data,
                     earlier[COUNT_RX], model.counters[COUNT_RX]));
    read_counters(after);
    foreach (after[i])
      if (after[i] !== model.counters[i])
        fail($sformatf("counter %s after a repeated snapshot request: expected %0d, seen %0d", counter_name(i),
                       model.counters[i], after[i]));
    ahb_write(REG_SNAPSHOT, 32'h0);
    ahb_expect(REG_STATUS, 32'h0, "STATUS after writing SNAPSHOT with 0");

    step("counters carry past 16 bits");
    for (int i = 0; i < 32800; i++) begin
      wait_room(16);
      send_beat('1, 1'b1);
    end
    check_counters("after 32800 one-beat frames");

    step("every word address one bit away from a mapped one, read and written");
    check_address_map();
    flush_groups();
    check_counters("after the register checks");
  endtask

  task automatic test_reset_domains();
    bit [31:0] data;
    configure(merging());
    make_pool(12, 10);

    step("core reset alone in mid-traffic, at its minimum length");
    random_traffic(30, 300);
    wait_cycles(rng.range(20, 60));
    core_reset(16);
    ahb_expect(REG_CTRL, 32'h1, "CTRL after a core reset");
    check_counters("after a core reset");
    random_traffic(30, 300);
    wait_quiet();

    step("an rx beat in the first cycle after a core reset");
    wait_quiet();
    fork
      core_reset(16, 1'b0);
      begin
        wait (core_rst_n === 1'b0);
        send_bytes(garbage(3));
      end
    join
    after_core_reset();
    random_traffic(20, 200);
    wait_quiet();

    step("fabric reset alone, under traffic whose verdicts no configuration changes");
    wait_quiet();
    fork
      random_traffic(40, 100, 1'b1);
      begin
        wait_cycles(30);
        fab_reset(16);
      end
    join
    after_fab_reset();
    wait_quiet();
    configure(merging());
    random_traffic(30, 300);
    wait_quiet();

    step("TAP reset alone in mid-traffic");
    fork
      random_traffic(40, 300);
      begin
        wait_cycles(50);
        tap_reset(2);
        after_tap_reset("after a TAP reset");
      end
    join
    wait_quiet();

    step("all three together, each at its minimum length, then an access on every port at once");
    fork
      random_traffic(20, 200, 1'b1);
      core_reset(16, 1'b0);
      fab_reset(16);
      tap_reset(2);
    join
    fork
      send_bytes(garbage(2));
      begin
        ahb_expect(REG_ID, DESIGN_ID, "ID in the first transfer after all resets");
        after_core_reset();
      end
      after_tap_reset("after all resets");
    join
    after_fab_reset();
    wait_quiet();
    configure(merging());
    random_traffic(40, 300);
    flush_groups();
    check_counters("after the reset checks");
  endtask

  task automatic test_reset_crossing();
    bit [31:0] values[8];
    bit [31:0] earlier[8];
    rsc_flow probe;
    config_t value;
    realtime written;
    bit zeros;
    bit old;
    configure(merging());
    make_pool(8, 8);

    for (int offset = 0; offset < 12; offset++) begin
      // core reset during a configuration transfer
      value = merging(CAP_BYTES_MAX, 16'(2 + offset % 4));
      fork
        begin
          ahb_write(REG_CAP_SEGS, 32'(value.cap_segs));
          registers = value;
        end
        begin
          repeat (2)
            @(posedge fab_clk);
          repeat (offset)
            @(posedge core_clk);
          core_reset(16, 1'b0);
        end
      join
      after_core_reset();
      send_bytes(garbage(1));
      probe = make_flow(rng, rng.range(0, 511));
      for (int i = 0; i < 6; i++)
        send(probe, probe.next(6));
      wait_quiet();

      // fabric reset during a configuration transfer, which lands after the reset when its data phase waited
      fork
        begin
          ahb_write(REG_CAP_SEGS, 32'(3 + offset % 3));
          written = $realtime;
        end
        begin
          repeat (1 + offset / 2)
            @(posedge fab_clk);
          repeat (offset % 2)
            @(posedge core_clk);
          fab_reset(16);
        end
      join
      value = CONFIG_RESET;
      if (written > fab_fall_time)
        value.cap_segs = 16'(3 + offset % 3);
      after_fab_reset(value);
      probe = make_flow(rng, rng.range(0, 511));
      for (int i = 0; i < 3; i++)
        send(probe, probe.next(6));
      wait_quiet();
      configure(merging());

      // core reset during a snapshot, which returns the old set or zeros
      random_traffic(6, 100);
      wait_quiet();
      earlier = model.counters;
      check_case = $sformatf("core reset during a snapshot at offset %0d", offset);
      fork
        ahb_write(REG_SNAPSHOT, 32'h1);
        begin
          repeat (1 + offset / 2)
            @(posedge fab_clk);
          repeat (offset % 2)
            @(posedge core_clk);
          core_reset(16, 1'b0);
        end
      join
      after_core_reset();
      wait_snapshot_idle("after a core reset during a snapshot");
      for (int i = 0; i < 8; i++)
        ahb_read(REG_COUNTERS + 12'(4 * i), values[i]);
      zeros = 1'b1;
      old = 1'b1;
      foreach (values[i]) begin
        zeros &= values[i] == 0;
        old &= values[i] == earlier[i];
      end
      if (!zeros && !old)
        fail($sformatf("snapshot cut by a core reset at offset %0d is neither the old set nor zeros", offset));
      check_case = "";
      check_counters("after a core reset during a snapshot");

      // fabric reset during a snapshot, which a request that waited through the reset takes afterwards
      random_traffic(6, 100);
      wait_quiet();
      fork
        begin
          ahb_write(REG_SNAPSHOT, 32'h1);
          written = $realtime;
        end
        begin
          repeat (1 + offset / 2)
            @(posedge fab_clk);
          repeat (offset % 2)
            @(posedge core_clk);
          fab_reset(16);
        end
      join
      after_fab_reset();
      wait_snapshot_idle("after a fabric reset during a snapshot");
      for (int i = 0; i < 8; i++)
        ahb_expect(REG_COUNTERS + 12'(4 * i), written > fab_fall_time ? model.counters[i] : 32'h0,
                   $sformatf("%s after a fabric reset", counter_name(i)));
      configure(merging());
      check_counters("after a fabric reset during a snapshot");
    end
    flush_groups();
  endtask

  // A transfer whose address phase comes gap cycles into a fabric reset, released 16 cycles after that phase
  task automatic transfer_in_fab_reset(bit write, bit [11:0] address, bit [31:0] wdata, int gap,
                                       output bit [31:0] rdata);
    fork
      begin
        fab_reset_fall();
        repeat (gap + 16)
          @(posedge fab_clk);
        fab_reset_rise();
      end
      begin
        wait (fab_rst_n === 1'b0);
        repeat (gap - 2)
          @(posedge fab_clk);
        ahb_transfer(write, address, wdata, rdata);
      end
    join
  endtask

  task automatic test_fab_reset_bus();
    bit [31:0] data;
    config_t value;
    ready_checks = 1'b1;

    step("IDLE transfers to the block through fabric resets of 16 to 24 cycles");
    for (int length = 16; length <= 24; length++) begin
      check_case = $sformatf("IDLE transfers through a fabric reset of %0d cycles", length);
      ahb_idle(1'b1);
      fab_reset(length);
      repeat (4)
        @(posedge fab_clk);
      after_fab_reset();
    end

    // The bus idles on another slave, so the address phase meets HREADY high whatever the block drives
    step("a write and a read whose address phases come 2 to 8 cycles into a fabric reset");
    for (int gap = 2; gap <= 8; gap++) begin
      check_case = $sformatf("write of CAP_SEGS %0d cycles into a fabric reset", gap);
      ahb_idle(1'b0);
      transfer_in_fab_reset(1'b1, REG_CAP_SEGS, 32'd23, gap, data);
      ahb_read(REG_CAP_SEGS, data);
      if (data !== 32'd23)
        report_error($sformatf("%s: CAP_SEGS reads %0d after the reset, expected 23", check_case, data));
      value = CONFIG_RESET;
      value.cap_segs = 16'd23;
      after_fab_reset(value);

      check_case = $sformatf("read of CAP_SEGS %0d cycles into a fabric reset", gap);
      ahb_idle(1'b0);
      transfer_in_fab_reset(1'b0, REG_CAP_SEGS, 32'h0, gap, data);
      if (data !== 32'd64)
        report_error($sformatf("%s: returned %0d, expected the reset value 64", check_case, data));
      after_fab_reset();
    end

    step("a write in its data phase when a fabric reset falls waits for the release and lands");
    for (int i = 0; i < 8; i++) begin
      value = CONFIG_RESET;
      value.cap_segs = 16'(40 + i);
      check_case = $sformatf("write of CAP_SEGS with %0d in its data phase at a fabric reset", value.cap_segs);
      fork
        ahb_write(REG_CAP_SEGS, 32'(value.cap_segs));
        begin
          @(posedge fab_clk);
          fab_reset_fall();
          repeat (16)
            @(posedge fab_clk);
          fab_reset_rise();
        end
      join
      ahb_read(REG_CAP_SEGS, data);
      if (data !== 32'(value.cap_segs))
        report_error($sformatf("%s: CAP_SEGS reads %0d after the reset", check_case, data));
      after_fab_reset(value);
    end

    // Both resets stay low for 21 to 24 fabric cycles after the later of the core fall and the address phase,
    // and are then released 3 to 6 fabric cycles apart. The gap is wider than the random fractions of both
    // release tasks, so the releases come in the chosen order.
    step("a write waiting in a fabric reset while the core reset falls and rises as well");
    for (int i = 0; i < 8; i++) begin
      bit core_first = i[1];
      bit fab_last = i[0];
      int address_gap = rng.range(2, 6);
      int core_gap = rng.range(2, 6);
      int overlap = rng.range(21, 24);
      int apart = rng.range(3, 6);
      realtime released;
      realtime completed;
      value = CONFIG_RESET;
      value.cap_segs = 16'(18 + 7 * i);
      check_case = $sformatf("write of CAP_SEGS with %0d %0d cycles into a fabric reset, core reset %s, %s last",
                             value.cap_segs, address_gap,
                             core_first ? "first" : $sformatf("%0d cycles after it", core_gap),
                             fab_last ? "fabric release" : "core release");
      ahb_idle(1'b0);
      fork
        begin
          wait (fab_rst_n === 1'b0);
          repeat (address_gap - 2)
            @(posedge fab_clk);
          ahb_transfer(1'b1, REG_CAP_SEGS, 32'(value.cap_segs), data);
          completed = $realtime;
        end

        if (core_first) begin
          // core reset, then the fabric reset and the write
          fork
            core_reset(2 * (core_gap + 1 + address_gap + overlap + (fab_last ? 0 : apart)), 1'b0);
            begin
              wait (core_rst_n === 1'b0);
              repeat (core_gap)
                @(posedge fab_clk);
              fab_reset_fall();
              repeat (address_gap + overlap + (fab_last ? apart : 0))
                @(posedge fab_clk);
              fab_reset_rise();
              released = $realtime;
            end
          join
        end else begin
          // fabric reset and the write, then the core reset
          fab_reset_fall();
          fork
            begin
              repeat (address_gap + core_gap + overlap + (fab_last ? apart : 0))
                @(posedge fab_clk);
              fab_reset_rise();
              released = $realtime;
            end
            begin
              repeat (address_gap + core_gap)
                @(posedge fab_clk);
              core_reset(2 * (overlap + (fab_last ? 0 : apart)), 1'b0);
            end
          join
        end
      join

      if (completed < released + FAB_READY_EDGES * fab_period)
        report_error($sformatf("%s: data phase completed at %0.1f ns, fabric reset released at %0.1f ns", check_case,
                               completed, released));
      ahb_read(REG_CAP_SEGS, data);
      if (data !== 32'(value.cap_segs))
        report_error($sformatf("%s: CAP_SEGS reads %0d after both resets", check_case, data));
      after_fab_reset(value);
      after_core_reset();
    end
    ready_checks = 1'b0;

    step("traffic under the configuration that the last fabric reset left");
    configure(merging());
    make_pool(8, 8);
    random_traffic(30, 200);
    flush_groups();
    check_counters("after the fabric resets with transfers");
  endtask

  // The core reset falls at every core cycle from before the snapshot's capture to after the fabric side has
  // taken it. The counters read afterwards must be one whole capture: the counts before the reset, or zeros.
  task automatic test_snapshot_reset();
    bit [31:0] values[8];
    bit [31:0] earlier[8];
    int kept = 0;
    int cleared = 0;
    configure(merging());
    make_pool(8, 8);

    for (int offset = 0; offset < SNAPSHOT_SWEEP_CYCLES; offset++) begin
      bit zeros = 1'b1;
      bit old = 1'b1;
      random_traffic(4, 100);
      wait_quiet();
      earlier = model.counters;
      check_case = $sformatf("core reset %0d cycles into a snapshot", offset);
      fork
        ahb_write(REG_SNAPSHOT, 32'h1);
        begin
          @(posedge fab_clk);
          repeat (offset)
            @(posedge core_clk);
          core_reset(16, 1'b0);
        end
      join
      after_core_reset();
      wait_snapshot_idle($sformatf("after a %s", check_case));
      for (int i = 0; i < 8; i++)
        ahb_read(REG_COUNTERS + 12'(4 * i), values[i]);
      foreach (values[i]) begin
        zeros &= values[i] == 0;
        old &= values[i] == earlier[i];
      end
      kept += old;
      cleared += zeros && !old;
      step($sformatf("%s returned %s", check_case, old ? "the counts before it" : zeros ? "zeros" : "a mix"));
      if (!zeros && !old)
        report_error($sformatf("%s: counters read %p, neither the counts %p before the reset nor zeros", check_case,
                               values, earlier));
      check_counters($sformatf("after a %s", check_case));
    end
    check_case = "";
    step($sformatf("snapshots across a core reset: %0d returned the counts before it, %0d zeros", kept, cleared));
  endtask

  task automatic test_reset_random();
    configure(merging());
    make_pool(12, 12);
    for (int round = 0; round < 6; round++) begin
      int kind = rng.range(0, 3);
      int core_cycles = 16 + (rng.chance(50) ? 0 : rng.range(1, 40));
      int fab_cycles = 16 + (rng.chance(50) ? 0 : rng.range(1, 20));
      int tck_cycles = 2 + (rng.chance(50) ? 0 : rng.range(1, 4));
      random_traffic(rng.range(10, 30), 400);
      case (kind)
        0: fork
          random_traffic(rng.range(5, 20), 400);
          begin
            wait_cycles(rng.range(0, 80));
            core_reset(core_cycles);
          end
        join
        1: fork
          random_traffic(rng.range(5, 20), 200, 1'b1);
          begin
            wait_cycles(rng.range(0, 80));
            fab_reset(fab_cycles);
            after_fab_reset();
          end
        join
        2: fork
          random_traffic(rng.range(5, 20), 400);
          begin
            wait_cycles(rng.range(0, 80));
            tap_reset(tck_cycles);
            after_tap_reset("after a random TAP reset");
          end
        join
        default: begin
          fork
            random_traffic(rng.range(5, 20), 200, 1'b1);
            begin
              wait_cycles(rng.range(0, 40));
              core_reset(core_cycles, 1'b0);
            end
            begin
              #(core_period * real'(rng.range(0, 60)));
              fab_reset(fab_cycles);
            end
            begin
              #(core_period * real'(rng.range(0, 60)));
              tap_reset(tck_cycles);
            end
          join
          after_core_reset();
          after_fab_reset();
          after_tap_reset("after random resets");
        end
      endcase
      wait_quiet();
      if (registers != model.cfg || !registers.merge_en)
        configure(merging());
      check_counters($sformatf("after random reset round %0d", round));
    end
    flush_groups();
  endtask

  task automatic test_tap_bist();
    bit [3:0] bypass_codes[7] = '{4'b1111, 4'b0000, 4'b0010, 4'b0011, 4'b0110, 4'b1000, 4'b1110};
    bit [63:0] out;
    bit [4:0] done;
    bit [4:0] failed;
    configure(merging());
    make_pool(10, 10);

    step("IDCODE from Test-Logic-Reset, BYPASS for its own code and every unused one");
    tap_idle(4);
    tap_expect_idcode("after power-up");
    tap_reset_by_tms();
    tap_expect_idcode("after five TMS ones");
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("after loading IDCODE");
    foreach (bypass_codes[i]) begin
      bit [3:0] code = bypass_codes[i];
      tap_instruction(code);
      tap_data(9, 64'h0_0000_0165, out);
      if (out[8:0] !== 9'h0CA)
        fail($sformatf("BYPASS with code %b: shifted out %h for 165", code, out[8:0]));
    end

    step("each data register passes tdi on after exactly its own length");
    tap_expect_length(IR_IDCODE, 32, 64'(TAP_IDCODE), "IDCODE");
    tap_expect_length(IR_BYPASS, 1, 64'h0, "BYPASS");
    tap_expect_length(IR_BIST_STATUS, 10, 64'h0, "BIST_STATUS");
    tap_expect_length(IR_BIST_RUN, 1, 64'h0, "BIST_RUN");
    bist_request(1'b0, 1'b0);

    step("shifts paused in Pause-IR and Pause-DR, and an update with no shift");
    for (int pause_at = 0; pause_at < 4; pause_at++) begin
      tap_shift_paused(1'b1, 4, pause_at, pause_at, 64'(IR_BIST_STATUS), out);
      if (out[1:0] !== 2'b01)
        fail($sformatf("Capture-IR shifted out %b in its two low bits, expected 01", out[1:0]));
      tap_shift_paused(1'b0, 26, 3 + 7 * pause_at, 2, 64'(TAP_PATTERN), out);
      if (out[25:0] !== 26'(64'(TAP_PATTERN) << 10))
        fail($sformatf("BIST_STATUS shifted with a pause after %0d bits: out %h for %h", 3 + 7 * pause_at,
                       out[25:0], TAP_PATTERN));
    end
    tap_instruction(IR_IDCODE);
    tap_shift_paused(1'b0, 48, 13, 4, 64'(TAP_PATTERN), out);
    if (out[47:0] !== {TAP_PATTERN, TAP_IDCODE})
      fail($sformatf("IDCODE shifted with a pause after 13 bits: out %h for %h", out[47:0], TAP_PATTERN));
    for (int value = 0; value < 2; value++) begin
      tap_instruction(IR_BIST_RUN);
      tap_shift_paused(1'b0, 1, 0, 3, 64'(value), out);
      tap_capture_update();
      bist_request(1'b0, 1'(value));
    end

    step("BIST_RUN with test_mode low starts nothing and leaves traffic alone");
    fork
      random_traffic(50, 300);
      begin
        bist_request(1'b1, 1'b0);
        tap_idle(40);
        bist_status(done, failed);
        if (done !== 5'h0 || failed !== 5'h0)
          fail($sformatf("BIST ran with test_mode 0: done=%b fail=%b", done, failed));
        bist_request(1'b0, 1'b1);
      end
    join
    wait_quiet();
    flush_groups();
    check_counters("after BIST_RUN with test_mode 0");

    // Faults come first, so that the clean run also shows that a start clears every fail bit
    test_mode = 1'b1;
    step("a stuck read bit in one staging SRAM fails the staging engine alone");
    rsc_fault_pkg::set_fault(FAULT_SRAM, FAULT_SRAM_BIT, 1'b0);
    bist_run(5'b10000);
    bist_request(1'b0, 1'b1);

    step("a stuck read bit in one register file of lane 1 fails that lane's engine alone");
    rsc_fault_pkg::set_fault(FAULT_REGFILE, FAULT_REGFILE_BIT, 1'b1);
    bist_run(5'b00010);
    rsc_fault_pkg::clear_fault();
    bist_request(1'b0, 1'b1);

    step("every engine runs March C- over all its words to the end without a fault");
    bist_run(5'b00000);

    step("a falling request clears done, and a TAP reset stops a run");
    bist_request(1'b0, 1'b1);
    tap_idle(10);
    bist_status(done, failed);
    if (done !== 5'h0)
      fail($sformatf("BIST done not cleared by a falling request: done=%b", done));
    bist_request(1'b1, 1'b0);
    tap_idle(5);
    tap_reset(2);
    tap_idle(60);
    bist_status(done, failed);
    if (done !== 5'h0)
      fail($sformatf("BIST done after a TAP reset stopped the run: done=%b", done));
    bist_request(1'b0, 1'b0);
    tap_idle(5);
    bist_request(1'b1, 1'b0);
    tap_reset_by_tms();
    bist_request(1'b0, 1'b0);

    step("with tck stopped, trst_n alone resets the TAP");
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, out[0]);
    @(negedge tck);
    tck_running = 1'b0;
    #(tck_period * 2.0);
    trst_n = 1'b0;
    #(tck_period * 3.0);
    trst_n = 1'b1;
    #(tck_period * 2.0);
    tck_running = 1'b1;
    after_tap_reset("after a TAP reset with tck stopped");

    step("traffic after the run and a core reset");
    test_mode = 1'b0;
    core_reset(16);
    random_traffic(40, 300);
    flush_groups();
    check_counters("after BIST");
  endtask

  // Run control

  initial begin : run
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("frames=%d", frame_count))
      frame_count = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = test_name inside {"tap_bist", "reset_crossing", "closes"} ? 120000 : 60000;
    fab_period = 2.0 * core_period;
    tck_period = 10.0 * core_period;
    rng = new(64'(seed));
    ready_rng = new(64'(seed) + 64'd1000);
    model = new();
    foreach (received[i])
      received[i] = 0;

    if (model_self_check() != 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(fab_period * real'(rng.range(1, 99)) / 100.0);
        forever begin
          #(fab_period / 2.0);
          fab_clk = ~fab_clk;
        end
      end
      begin
        #(tck_period * real'(rng.range(1, 99)) / 100.0);
        forever begin
          #(tck_period / 2.0);
          if (tck_running || tck)
            tck = ~tck;
        end
      end
      begin
        #(core_period * real'(watchdog_cycles));
        $display("ERROR: watchdog expired after %0d core cycles", watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_up();
    send_bytes(garbage(2));

    if (!(test_name inside {"workload", "single_flow", "merge_rules", "frames", "caps", "aging", "backpressure",
                            "own_close", "registers", "reset_domains", "reset_crossing", "reset_random", "tap_bist",
                            "closes", "fab_reset_bus", "snapshot_reset", "line_rate_backlog"}))
      fail($sformatf("unknown test %s", test_name));

    // Separate if statements, not one case, so that the simulator can give
    // each run a C++ function of its own. It splits a long block only between
    // top-level statements, and the case became one 12.9 MB function.
    if (test_name == "workload")
      line_rate(16, frame_count > 0 ? frame_count : 3000, "rx_beats_per_kcycle");
    if (test_name == "single_flow") begin
      line_rate(0, frame_count > 0 ? frame_count : 1500, "single_flow_beats_per_kcycle");
      test_line_rate_backlog();
    end
    if (test_name == "merge_rules") begin
      test_merge_rules();
      test_caps();
    end
    if (test_name == "frames")
      test_frames();
    if (test_name == "caps")
      test_caps();
    if (test_name == "aging")
      test_aging();
    if (test_name == "backpressure")
      test_backpressure();
    if (test_name == "own_close")
      test_own_close();
    if (test_name == "registers")
      test_registers();
    if (test_name == "reset_domains") begin
      test_reset_domains();
      test_reset_random();
      test_fab_reset_bus();
    end
    if (test_name == "reset_crossing") begin
      test_reset_crossing();
      test_snapshot_reset();
    end
    if (test_name == "fab_reset_bus")
      test_fab_reset_bus();
    if (test_name == "snapshot_reset")
      test_snapshot_reset();
    if (test_name == "reset_random")
      test_reset_random();
    if (test_name == "tap_bist")
      test_tap_bist();
    if (test_name == "closes")
      test_closes();
    if (test_name == "line_rate_backlog")
      test_line_rate_backlog();

    wait_quiet();
    if (model.rx_data.size() != 0)
      fail("a frame was left unfinished on the receive stream");
    $display("bench: test=%s seed=%0d cycles=%0d frames=%0d descriptors=%0d", test_name, seed, cycle,
             pld_frames_seen, descriptors_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
