// Self-checking testbench of the lane partition. The bench acts as the lane's
// link block and judges every verdict against the lane model when it arrives,
// so an aging close that meets a record near its deadline may come before or
// after that record, and the fields are checked for the order seen.
module rsc_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rsc_pkg::*;
  import rsc_model_pkg::*;

  // Specification limits
  localparam int LATENCY_LIMIT = 8;
  localparam int RATE_LIMIT = 500;
  localparam int RESET_CYCLES = 16;
  localparam int LINK_WAKE = 3;
  localparam longint TICK = AGE_TICK_CYCLES;

  // A verdict leaves the scanner and crosses the output register and a few
  // queued verdicts before the pin, so the aging bound allows this much more.
  localparam longint VERDICT_PATH = 24;

  // Six March elements over 128 words
  localparam int BIST_MIN_CYCLES = 6 * FLOWS;
  localparam int BIST_MAX_CYCLES = 20000;
  localparam int BIST_CLEAR_CYCLES = 6;

  // Context file 2 is macro 7 of the lane's engine
  localparam string FAULT_MACRO = "g_context[2].u_ram.u_macro";
  localparam int FAULT_BIT = 32;

  localparam int ANY = -1;
  localparam bit [7:0] FLAGS_NONE = 8'h00;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int credit_count = META_DEPTH;
  int record_count = 6000;
  real period_ns = 1.0;
  bit verbose = 1'b0;

  // Lane ports
  logic core_clk = 1'b0;
  logic lane_rst_n = 1'b0;
  logic meta_valid = 1'b0;
  logic [REC_W-1:0] meta_data = '0;
  wire meta_credit;
  wire vrd_valid;
  wire [VRD_W-1:0] vrd_data;
  logic vrd_credit = 1'b0;
  config_t cfg = CONFIG_RESET;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  logic bist_start = 1'b0;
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
    .cfg_merge_en(cfg.merge_en),
    .cfg_age_en(cfg.age_en),
    .cfg_timeout(cfg.timeout),
    .cfg_cap_bytes(cfg.cap_bytes),
    .cfg_cap_segs(cfg.cap_segs),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // ---------------------------------------------------------------------------------------------
  // Flows and records

  class lane_flow;
    bit [127:0] src;
    bit [127:0] dst;
    bit [15:0] sport;
    bit [15:0] dport;
    bit [31:0] crc;
    bit [31:0] seq;
    bit [31:0] ack;
    bit [31:0] tsval;
    bit [15:0] window;

    function lane_flow copy();
      lane_flow other = new();
      other.src = src;
      other.dst = dst;
      other.sport = sport;
      other.dport = dport;
      other.crc = crc;
      other.seq = seq;
      other.ack = ack;
      other.tsval = tsval;
      other.window = window;
      return other;
    endfunction
  endclass

  rsc_random rng;
  rsc_random junk_rng;
  rsc_lane_model model;
  int lane_number = 0;
  int next_handle = 0;
  int index_order[FLOWS];
  int index_used = 0;

  function automatic int index_of(logic [REC_W-1:0] rec);
    record_t fields = rec;
    return int'(fields.crc[INDEX_W+1:2]);
  endfunction

  // Every flow of a run sits in one lane, as the distributor would send it
  function automatic lane_flow new_flow(int index);
    lane_flow flow = new();
    bit [31:0] hash = rng.next();
    flow.src = {32'hFD00_0001, rng.next(), rng.next(), rng.next()};
    flow.dst = {32'hFD00_0002, rng.next(), rng.next(), rng.next()};
    flow.sport = 16'(rng.next());
    flow.dport = 16'(rng.next());
    flow.crc = {hash[31:9], 7'(index), 2'(lane_number)};
    flow.seq = rng.next();
    flow.ack = rng.next();
    flow.tsval = rng.next();
    flow.window = 16'(rng.next());
    return flow;
  endfunction

  function automatic void flip_key_bit(lane_flow flow, int which);
    case (which)
      0: flow.src[0] = ~flow.src[0];
      1: flow.src[127] = ~flow.src[127];
      2: flow.dst[0] = ~flow.dst[0];
      3: flow.dst[77] = ~flow.dst[77];
      4: flow.sport[15] = ~flow.sport[15];
      5: flow.dport[0] = ~flow.dport[0];
      6: flow.crc[31] = ~flow.crc[31];
      default: flow.crc[9] = ~flow.crc[9];
    endcase
  endfunction

  // Unused indices in random order
  function automatic int fresh_index();
    int index;
    if (index_used >= FLOWS) begin
      fail("bench: every index of the lane is already in use");
      return 0;
    end
    index = index_order[index_used];
    index_used++;
    return index;
  endfunction

  function automatic void recycle_indices();
    if (model.open_groups() != 0)
      fail("bench: indices recycled with groups still open");
    index_used = 0;
  endfunction

  // Next in-order segment
  function automatic record_t segment(lane_flow flow, int length, bit [7:0] flags = FLAGS_ACK);
    record_t rec;
    rec.src = flow.src;
    rec.dst = flow.dst;
    rec.sport = flow.sport;
    rec.dport = flow.dport;
    rec.crc = flow.crc;
    rec.seq = flow.seq;
    rec.ack = flow.ack;
    rec.tsval = flow.tsval;
    rec.window = flow.window;
    rec.len = LEN_W'(length);
    rec.csum = length == 0 ? 16'h0000 : 16'(rng.next());
    rec.handle = HANDLE_W'(next_handle);
    rec.flags = flags;
    rec.eligible = 1'b1;
    next_handle++;
    flow.seq += 32'(length);
    flow.window = 16'(rng.next());
    return rec;
  endfunction

  // ACK and TSval forward
  function automatic void step(lane_flow flow);
    flow.ack += 32'(rng.range(0, 3000));
    flow.tsval += 32'(rng.range(0, 1));
  endfunction

  function automatic logic [REC_W-1:0] junk();
    logic [REC_W-1:0] value = '0;
    for (int i = 0; i < REC_W / 32; i++)
      value[32 * i +: 32] = junk_rng.next();
    return value;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Errors

  longint cycle = 0;
  int errors = 0;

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

  function automatic void abort(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Link block

  typedef struct {
    record_t rec;
    config_t settings;
    int number;
    int gap;
    bit exact;
    int disp;
    int cause;
    bit timed;
    bit race;
    longint sent;
  } item_t;

  item_t send_queue[$];
  item_t flight[$];
  int flight_count[FLOWS];
  int records_pushed = 0;
  bit timed_records = 1'b0;
  bit race_records = 1'b0;
  bit junk_idle = 1'b0;

  logic link_rst_n = 1'b0;
  int link_age = 0;
  int lane_reset_edges = 0;
  bit armed = 1'b0;
  bit bist_fail_allowed = 1'b0;

  logic credit_q = 1'b0;
  int record_credits = 0;
  longint last_send = -1;
  longint last_credit = -1;
  longint records_sent = 0;
  longint send_log[$];
  bit log_sends = 1'b0;

  logic vrd_valid_q = 1'b0;
  logic [VRD_W-1:0] vrd_data_q = '0;
  longint vrd_cycle_q = 0;
  longint credit_due[$];
  int credit_delay = 0;
  int credit_spread = 0;
  bit credit_hold = 1'b0;
  longint verdicts_seen = 0;
  longint credits_sent = 0;
  longint credits_lagged = 0;
  longint last_verdict = -1;

  // Scoreboard state
  longint update_first[FLOWS];
  longint update_last[FLOWS];
  bit overdue[FLOWS];
  bit before_reset_open[FLOWS];
  bit [31:0] before_reset_seq[FLOWS];
  longint age_on_cycle = 0;
  longint age_off_cycle = -1;
  longint timeout_cycle = 0;
  longint unstall_cycle = 0;
  int latency_max = 0;
  int disp_seen[4];
  int cause_seen[8];
  int aging_seen = 0;
  longint aging_late_max = 0;
  int race_appended = 0;
  int race_reopened = 0;
  bit outcome_ready[FLOWS];
  logic [1:0] outcome_disp[FLOWS];
  longint outcome_sent[FLOWS];

  function automatic void clear_link();
    send_queue.delete();
    flight.delete();
    credit_due.delete();
    foreach (flight_count[i]) begin
      flight_count[i] = 0;
      overdue[i] = 1'b0;
      update_first[i] = 0;
      update_last[i] = 0;
    end
    record_credits = credit_count;
    link_age = 0;
    last_send = -1;
    verdicts_seen = 0;
    credits_sent = 0;
    credits_lagged = 0;
  endfunction

  // Groups open at reset
  function automatic void link_reset();
    if (link_age > 0) begin
      foreach (before_reset_open[i]) begin
        before_reset_open[i] = model.open[i];
        before_reset_seq[i] = model.exp_seq[i];
      end
      note("link block in reset");
    end
    model.reset();
    clear_link();
  endfunction

  always @(posedge core_clk) begin
    int available;
    bit send;
    item_t item;
    longint due;

    cycle++;
    check_outputs();

    // lane reset one cycle later
    if (lane_rst_n === 1'b0)
      lane_reset_edges++;
    else
      lane_reset_edges = 0;
    if (lane_reset_edges > 0)
      armed = 1'b1;
    lane_rst_n <= link_rst_n;

    if (!link_rst_n) begin
      link_reset();
      meta_valid <= 1'b0;
      credit_q <= 1'b0;
      vrd_valid_q <= 1'b0;
      vrd_credit <= 1'b0;
    end else begin
      link_age++;

      // record credits
      if (credit_q)
        last_credit = cycle;
      available = record_credits + int'(credit_q);
      if (available > credit_count) begin
        fail($sformatf("record credit with no record in the lane: %0d credits held, %0d given",
                       available, credit_count));
        available = credit_count;
      end

      // send register
      send = link_age >= LINK_WAKE && send_queue.size() > 0 && available > 0;
      if (send)
        send = last_send < 0 || cycle - last_send >= longint'(send_queue[0].gap);
      if (send) begin
        item = send_queue.pop_front();
        if (item.exact && last_send >= 0 && cycle - last_send != longint'(item.gap))
          fail($sformatf("bench timing: record %0d sent %0d cycles after the previous one, not %0d",
                         item.number, cycle - last_send, item.gap));
        item.sent = cycle;
        item.settings = cfg;
        flight.push_back(item);
        flight_count[index_of(item.rec)]++;
        if (log_sends)
          send_log.push_back(cycle);
        last_send = cycle;
        records_sent++;
        available--;
        meta_valid <= 1'b1;
        meta_data <= item.rec;
      end else begin
        meta_valid <= 1'b0;
        if (junk_idle)
          meta_data <= junk();
      end
      record_credits = available;
      credit_q <= meta_credit === 1'b1;

      // verdict entry register
      if (vrd_valid === 1'b1) begin
        verdicts_seen++;
        last_verdict = cycle - 1;
        if (verdicts_seen > longint'(LANE_VRD_CREDITS) + credits_lagged)
          fail($sformatf("verdict without a credit: %0d verdicts against %0d credits returned",
                         verdicts_seen, credits_lagged));
      end
      if (vrd_valid_q === 1'b1)
        take_verdict(vrd_data_q, vrd_cycle_q);
      vrd_valid_q <= vrd_valid === 1'b1;
      vrd_data_q <= vrd_data;
      vrd_cycle_q <= cycle - 1;

      // verdict credit register
      credits_lagged = credits_sent;
      if (vrd_valid_q === 1'b1) begin
        due = cycle + longint'(credit_delay);
        if (credit_spread > 0)
          due += longint'(rng.range(0, credit_spread));
        if (credit_due.size() > 0 && due < credit_due[$])
          due = credit_due[$];
        credit_due.push_back(due);
      end
      if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credits_sent++;
        vrd_credit <= 1'b1;
      end else begin
        vrd_credit <= 1'b0;
      end

      watch_aging();
    end
  end

  // Control output checks
  function automatic void check_outputs();
    if (armed && $isunknown({meta_credit, vrd_valid, bist_done, bist_fail}))
      fail($sformatf("control output unknown: meta_credit %b vrd_valid %b bist_done %b bist_fail %b",
                     meta_credit, vrd_valid, bist_done, bist_fail));
    if (armed && vrd_valid === 1'b1 && $isunknown(vrd_data))
      fail($sformatf("verdict data unknown: %h", vrd_data));
    if (lane_reset_edges > 0 && (meta_credit !== 1'b0 || vrd_valid !== 1'b0))
      fail($sformatf("lane output active in reset: meta_credit %b vrd_valid %b", meta_credit, vrd_valid));
    if (armed && bist_fail !== 1'b0 && !bist_fail_allowed)
      fail("bist_fail set");
    if (armed && !test_mode && !bist_start && bist_done !== 1'b0)
      fail("bist_done set outside memory BIST");
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Scoreboard

  function automatic longint earliest_close(int index);
    longint due = update_first[index] + TICK * longint'(cfg.timeout);
    if (age_on_cycle > due)
      due = age_on_cycle;
    return due + 1;
  endfunction

  function automatic longint latest_close(int index);
    longint due = update_last[index] + TICK * longint'(cfg.timeout);
    if (age_on_cycle > due)
      due = age_on_cycle;
    if (timeout_cycle > due)
      due = timeout_cycle;
    if (unstall_cycle > due)
      due = unstall_cycle;
    return due + AGING_LATE + VERDICT_PATH;
  endfunction

  // Overdue aging closes
  function automatic void watch_aging();
    if (!cfg.age_en || credit_hold)
      return;
    for (int i = 0; i < FLOWS; i++)
      if (model.open[i] && flight_count[i] == 0 && !overdue[i] && cycle > latest_close(i)) begin
        overdue[i] = 1'b1;
        fail($sformatf("group at index %0d not aged: last update between cycles %0d and %0d, timeout %0d ticks",
                       i, update_first[i], update_last[i], cfg.timeout));
      end
  endfunction

  function automatic string differ(string name, logic [31:0] expected, logic [31:0] seen);
    if (expected === seen)
      return "";
    return $sformatf(" %s expected 0x%0h seen 0x%0h;", name, expected, seen);
  endfunction

  function automatic string verdict_diff(verdict_t expected, verdict_t seen);
    string text = "";
    text = {text, differ("close_prev", 32'(expected.close_prev), 32'(seen.close_prev))};
    text = {text, differ("no_record", 32'(expected.no_record), 32'(seen.no_record))};
    text = {text, differ("disp", 32'(expected.disp), 32'(seen.disp))};
    text = {text, differ("index", 32'(expected.index), 32'(seen.index))};
    text = {text, differ("cause", 32'(expected.cause), 32'(seen.cause))};
    text = {text, differ("total_len", 32'(expected.total_len), 32'(seen.total_len))};
    text = {text, differ("seg_count", 32'(expected.seg_count), 32'(seen.seg_count))};
    text = {text, differ("csum", 32'(expected.csum), 32'(seen.csum))};
    text = {text, differ("ack", expected.ack, seen.ack)};
    text = {text, differ("window", 32'(expected.window), 32'(seen.window))};
    text = {text, differ("tsval", expected.tsval, seen.tsval)};
    text = {text, differ("first_handle", 32'(expected.first_handle), 32'(seen.first_handle))};
    text = {text, differ("handle", 32'(expected.handle), 32'(seen.handle))};
    return text;
  endfunction

  function automatic void count_verdict(verdict_t seen);
    if (!seen.no_record)
      disp_seen[seen.disp]++;
    if (seen.close_prev || (!seen.no_record && seen.disp == DISP_APPEND_CLOSE))
      cause_seen[seen.cause]++;
  endfunction

  function automatic void take_verdict(logic [VRD_W-1:0] data, longint at);
    verdict_t seen = data;
    verdict_t expected;
    item_t item;
    int index = int'(seen.index);
    int latency;

    // aging close
    if (seen.no_record === 1'b1) begin
      aging_seen++;
      if (!cfg.age_en && (age_off_cycle < 0 || at > age_off_cycle + VERDICT_PATH))
        fail($sformatf("aging close with aging off: %s", verdict_text(seen)));
      if (!model.open[index]) begin
        fail($sformatf("aging close of an empty slot: %s", verdict_text(seen)));
        return;
      end
      if (at < earliest_close(index))
        fail($sformatf("aging close of index %0d at cycle %0d, before cycle %0d (update at %0d, timeout %0d ticks)",
                       index, at, earliest_close(index), update_first[index], cfg.timeout));
      if (!credit_hold && unstall_cycle < update_first[index] && age_on_cycle < update_first[index]
          && timeout_cycle < update_first[index]
          && at - update_last[index] - TICK * longint'(cfg.timeout) > aging_late_max)
        aging_late_max = at - update_last[index] - TICK * longint'(cfg.timeout);
      expected = model.age(index);
      if (seen !== expected)
        fail($sformatf("aging close of index %0d:%s", index, verdict_diff(expected, seen)));
      count_verdict(seen);
      return;
    end

    // record verdict
    if (flight.size() == 0) begin
      fail($sformatf("verdict with no record in flight: %s", verdict_text(seen)));
      return;
    end
    item = flight.pop_front();
    index = index_of(item.rec);
    flight_count[index]--;
    expected = model.judge(item.rec, item.settings, item.sent);
    if (expected.disp == DISP_OPEN || expected.disp == DISP_APPEND) begin
      update_first[index] = item.sent;
      update_last[index] = at;
      overdue[index] = 1'b0;
    end

    outcome_ready[index] = 1'b1;
    outcome_disp[index] = seen.disp;
    outcome_sent[index] = item.sent;

    latency = int'(at - item.sent);
    if (item.timed && latency > latency_max)
      latency_max = latency;
    if (item.race && seen.disp == DISP_APPEND)
      race_appended++;
    if (item.race && seen.disp == DISP_OPEN)
      race_reopened++;

    // test expectation against the model
    if (item.disp != ANY && int'(expected.disp) != item.disp)
      fail($sformatf("record %0d: test expects disp %0d, model gives %0d", item.number, item.disp, expected.disp));
    if (item.cause != ANY && int'(expected.cause) != item.cause)
      fail($sformatf("record %0d: test expects cause %0d, model gives %0d", item.number, item.cause, expected.cause));

    if (seen !== expected)
      fail($sformatf("record %0d at index %0d (seq %h len %0d flags %h):%s", item.number, index, item.rec.seq,
                     item.rec.len, item.rec.flags, verdict_diff(expected, seen)));
    count_verdict(seen);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Sequencer, on falling edges

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  function automatic void push(record_t rec, int gap = 1, bit exact = 1'b0, int disp = ANY, int cause = ANY);
    item_t item;
    item.rec = rec;
    item.settings = cfg;
    item.number = records_pushed;
    item.gap = gap;
    item.exact = exact;
    item.disp = disp;
    item.cause = cause;
    item.timed = timed_records;
    item.race = race_records;
    item.sent = 0;
    records_pushed++;
    send_queue.push_back(item);
  endfunction

  // Directed record with expectation
  function automatic void expect_record(record_t rec, logic [1:0] disp, logic [2:0] cause);
    push(rec, rng.range(1, 6), 1'b0, int'(disp), int'(cause));
  endfunction

  task automatic send_now(record_t rec, int disp, int cause, output longint sent);
    push(rec, 1, 1'b0, disp, cause);
    while (send_queue.size() > 0)
      wait_cycles(1);
    sent = last_send;
  endtask

  task automatic send_alone(record_t rec, int disp, int cause);
    push(rec, 1, 1'b0, disp, cause);
    drain();
  endtask

  task automatic drain(int limit = 6000);
    longint start = cycle;
    while (send_queue.size() > 0 || flight.size() > 0 || credit_due.size() > 0 || vrd_valid_q === 1'b1) begin
      if (cycle - start > longint'(limit))
        abort($sformatf("lane stopped: %0d records waiting, %0d without a verdict, %0d credits to return",
                        send_queue.size(), flight.size(), credit_due.size()));
      wait_cycles(1);
    end
    wait_cycles(8);
  endtask

  function automatic void configure(bit merge_en, bit age_en, int timeout, int cap_bytes, int cap_segs);
    if (age_en && !cfg.age_en)
      age_on_cycle = cycle + 1;
    if (!age_en && cfg.age_en)
      age_off_cycle = cycle + 1;
    if (15'(timeout) != cfg.timeout)
      timeout_cycle = cycle + 1;
    cfg.merge_en = merge_en;
    cfg.age_en = age_en;
    cfg.timeout = 15'(timeout);
    cfg.cap_bytes = 16'(cap_bytes);
    cfg.cap_segs = 16'(cap_segs);
  endfunction

  // Changes with nothing in flight
  task automatic reconfigure(bit merge_en, bit age_en, int timeout, int cap_bytes, int cap_segs);
    drain();
    configure(merge_en, age_en, timeout, cap_bytes, cap_segs);
    wait_cycles(4);
  endtask

  task automatic reset_lane();
    link_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    link_rst_n = 1'b1;
    wait_cycles(LINK_WAKE);
  endtask

  task automatic hold_credits();
    credit_hold = 1'b1;
  endtask

  task automatic release_credits();
    credit_hold = 1'b0;
    unstall_cycle = cycle;
  endtask

  task automatic wait_all_closed(int limit);
    longint start = cycle;
    while (model.open_groups() > 0) begin
      if (cycle - start > longint'(limit))
        abort($sformatf("%0d groups still open after %0d cycles", model.open_groups(), limit));
      wait_cycles(1);
    end
  endtask

  // Records per kcycle
  function automatic int send_rate(int first, int count);
    longint span;
    if (send_log.size() < first + count + 1) begin
      fail($sformatf("bench: only %0d sends logged for a rate over %0d", send_log.size(), count));
      return 0;
    end
    span = send_log[first + count] - send_log[first];
    return int'(longint'(count) * 1000 / span);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Random mergeable traffic

  lane_flow flows[FLOWS];
  int group_left[FLOWS];
  int stream_indices[$];

  function automatic void pick_stream_indices(int span);
    stream_indices.delete();
    for (int i = 0; i < span; i++)
      stream_indices.push_back(index_order[(index_used + i) % FLOWS]);
  endfunction

  function automatic void forget_groups();
    foreach (group_left[i])
      group_left[i] = 0;
  endfunction

  task automatic stream(int count, int max_length = 1460, int gap = 1);
    int index;
    int length;
    bit [7:0] flags;
    logic [1:0] disp;
    for (int n = 0; n < count; n++) begin
      while (send_queue.size() >= 16)
        wait_cycles(1);
      index = stream_indices[rng.range(0, stream_indices.size() - 1)];
      if (flows[index] == null || group_left[index] == 0) begin
        if (flows[index] == null || rng.chance(50))
          flows[index] = new_flow(index);
        group_left[index] = rng.range(2, 40);
        disp = DISP_OPEN;
      end else begin
        disp = DISP_APPEND;
      end
      step(flows[index]);
      group_left[index]--;
      flags = FLAGS_ACK;
      if (group_left[index] == 0) begin
        flags = FLAGS_ACK | FLAGS_PSH;
        disp = DISP_APPEND_CLOSE;
      end
      length = rng.chance(20) ? rng.range(1, 64) : rng.range(1, max_length);

      // with a short timeout a quiet slot may age, and the model alone decides
      if (cfg.age_en && cfg.timeout < 15'd64)
        push(segment(flows[index], length, flags), gap);
      else
        push(segment(flows[index], length, flags), gap, 1'b0, int'(disp),
             int'(disp == DISP_APPEND_CLOSE ? CAUSE_PSH : CAUSE_NONE));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  // Peak traffic over all indices
  task automatic test_workload();
    configure(1'b1, 1'b1, 16'h0100, CAP_BYTES_MAX, 64);
    reset_lane();
    pick_stream_indices(FLOWS);
    stream(record_count);
    drain();
  endtask

  // Sustained record rate
  task automatic test_rate(int credits);
    int rate;
    credit_count = credits;
    configure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 64);
    reset_lane();
    pick_stream_indices(8);
    send_log.delete();
    log_sends = 1'b1;
    stream(2200);
    drain();
    rate = send_rate(100, 2000);
    $display("FIGURE lane_records_per_kcycle %0d", rate);
    if (rate < RATE_LIMIT)
      fail($sformatf("%0d records per kcycle with %0d credits, below %0d", rate, credits, RATE_LIMIT));
  endtask

  // Idle-lane latency
  task automatic test_latency();
    lane_flow a;
    lane_flow b;
    int x = fresh_index();
    record_t rec;
    configure(1'b1, 1'b1, 16'h0100, CAP_BYTES_MAX, 64);
    reset_lane();
    timed_records = 1'b1;
    a = new_flow(x);
    b = new_flow(x);

    send_alone(segment(a, 100), DISP_OPEN, CAUSE_NONE);
    send_alone(segment(a, 101), DISP_APPEND, CAUSE_NONE);
    send_alone(segment(a, 1460, FLAGS_ACK | FLAGS_PSH), DISP_APPEND_CLOSE, CAUSE_PSH);
    send_alone(segment(a, 7), DISP_OPEN, CAUSE_NONE);
    send_alone(segment(b, 9), DISP_OPEN, CAUSE_OTHER_FLOW);
    send_alone(segment(b, 0), DISP_BYPASS, CAUSE_NOT_MERGEABLE);
    rec = segment(a, 33);
    rec.eligible = 1'b0;
    send_alone(rec, DISP_BYPASS, CAUSE_NONE);
    for (int i = 0; i < 6; i++) begin
      send_alone(segment(new_flow(fresh_index()), rng.range(1, 9000)), DISP_OPEN, CAUSE_NONE);
      wait_cycles(rng.range(0, 40));
    end
    timed_records = 1'b0;

    $display("FIGURE lane_verdict_latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("verdict latency %0d cycles, above %0d", latency_max, LATENCY_LIMIT));
  endtask

  // Same flow at short spacing
  task automatic test_same_flow();
    lane_flow a;
    lane_flow b;
    lane_flow c;
    record_t rec;
    configure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 64);
    reset_lane();
    junk_idle = 1'b1;

    for (int gap = 2; gap <= 4; gap++) begin
      a = new_flow(fresh_index());
      b = new_flow(int'(a.crc[INDEX_W+1:2]));
      c = new_flow(fresh_index());

      // append chain with odd lengths
      push(segment(a, 3), 1, 1'b0, DISP_OPEN, CAUSE_NONE);
      for (int i = 0; i < 10; i++) begin
        step(a);
        push(segment(a, 2 * rng.range(0, 700) + 1), gap, 1'b1, DISP_APPEND, CAUSE_NONE);
      end

      // sequence gap in the middle
      a.seq += 32'd1000;
      push(segment(a, 64), gap, 1'b1, DISP_OPEN, CAUSE_SEQUENCE);
      for (int i = 0; i < 3; i++)
        push(segment(a, 65), gap, 1'b1, DISP_APPEND, CAUSE_NONE);

      // PSH close then reopen
      push(segment(a, 10, FLAGS_ACK | FLAGS_PSH), gap, 1'b1, DISP_APPEND_CLOSE, CAUSE_PSH);
      push(segment(a, 11), gap, 1'b1, DISP_OPEN, CAUSE_NONE);
      push(segment(a, 12), gap, 1'b1, DISP_APPEND, CAUSE_NONE);

      // ACK and TSval going back
      a.ack -= 32'd1;
      push(segment(a, 13), gap, 1'b1, DISP_OPEN, CAUSE_NOT_MERGEABLE);
      push(segment(a, 14), gap, 1'b1, DISP_APPEND, CAUSE_NONE);
      a.tsval -= 32'd1;
      push(segment(a, 15), gap, 1'b1, DISP_OPEN, CAUSE_NOT_MERGEABLE);
      a.ack += 32'd5000;
      a.tsval += 32'd3;
      push(segment(a, 16), gap, 1'b1, DISP_APPEND, CAUSE_NONE);

      // zero length, then reopen
      push(segment(a, 0), gap, 1'b1, DISP_BYPASS, CAUSE_NOT_MERGEABLE);
      push(segment(a, 17), gap, 1'b1, DISP_OPEN, CAUSE_NONE);

      // two flows sharing an index
      for (int i = 0; i < 3; i++) begin
        push(segment(b, 18), gap, 1'b1, DISP_OPEN, CAUSE_OTHER_FLOW);
        push(segment(a, 19), gap, 1'b1, DISP_OPEN, CAUSE_OTHER_FLOW);
      end

      // two indices interleaved
      push(segment(c, 20), gap, 1'b1, DISP_OPEN, CAUSE_NONE);
      for (int i = 0; i < 6; i++) begin
        push(segment(a, 21), gap, 1'b1, DISP_APPEND, CAUSE_NONE);
        push(segment(c, 22), gap, 1'b1, DISP_APPEND, CAUSE_NONE);
      end
      push(segment(a, 23, FLAGS_ACK | FLAGS_PSH), gap, 1'b1, DISP_APPEND_CLOSE, CAUSE_PSH);
      push(segment(c, 24, FLAGS_ACK | FLAGS_PSH), gap, 1'b1, DISP_APPEND_CLOSE, CAUSE_PSH);
      drain();
    end

    // caps reached back to back
    reconfigure(1'b1, 1'b0, 16'h0100, 3000, 4);
    for (int gap = 2; gap <= 4; gap++) begin
      a = new_flow(fresh_index());
      push(segment(a, 100), 1, 1'b0, DISP_OPEN, CAUSE_NONE);
      push(segment(a, 100), gap, 1'b1, DISP_APPEND, CAUSE_NONE);
      push(segment(a, 100), gap, 1'b1, DISP_APPEND, CAUSE_NONE);
      push(segment(a, 100), gap, 1'b1, DISP_APPEND_CLOSE, CAUSE_CAP);
      push(segment(a, 1000), gap, 1'b1, DISP_OPEN, CAUSE_NONE);
      push(segment(a, 1999), gap, 1'b1, DISP_APPEND, CAUSE_NONE);
      push(segment(a, 1), gap, 1'b1, DISP_APPEND_CLOSE, CAUSE_CAP);
      push(segment(a, 2000), gap, 1'b1, DISP_OPEN, CAUSE_NONE);
      push(segment(a, 1001), gap, 1'b1, DISP_OPEN, CAUSE_CAP);
      push(segment(a, 1999), gap, 1'b1, DISP_APPEND_CLOSE, CAUSE_CAP);
    end
    drain();

    // random lengths and checksums
    reconfigure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 64);
    a = new_flow(fresh_index());
    push(segment(a, 1), 1, 1'b0, DISP_OPEN, CAUSE_NONE);
    for (int i = 1; i < 64; i++) begin
      step(a);
      rec = segment(a, rng.range(1, 1000));
      push(rec, 2, 1'b1, i == 63 ? DISP_APPEND_CLOSE : DISP_APPEND, i == 63 ? CAUSE_CAP : CAUSE_NONE);
    end
    drain();
  endtask

  // Close causes and caps
  task automatic test_collisions();
    lane_flow a;
    lane_flow b;
    lane_flow v;
    lane_flow crowd[12];
    int crowd_index[4];
    record_t rec;
    bit [7:0] bad_flags[9] = '{FLAGS_ACK | FLAGS_FIN, FLAGS_ACK | FLAGS_SYN, FLAGS_ACK | FLAGS_RST,
                               FLAGS_ACK | FLAGS_URG, FLAGS_ACK | FLAGS_ECE, FLAGS_ACK | FLAGS_CWR,
                               FLAGS_PSH, FLAGS_NONE, FLAGS_FIN};
    bit [15:0] odd_sums[8] = '{16'hFFFF, 16'h00FF, 16'hFF00, 16'h8001, 16'h7FFF, 16'h0001, 16'hFFFE, 16'h1234};
    int odd_lengths[8] = '{3, 5, 7, 2, 1, 9, 4, 11};

    configure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 64);
    reset_lane();
    junk_idle = 1'b1;

    // keys one bit apart
    for (int which = 0; which < 8; which++) begin
      a = new_flow(fresh_index());
      expect_record(segment(a, 100), DISP_OPEN, CAUSE_NONE);
      expect_record(segment(a, 200), DISP_APPEND, CAUSE_NONE);
      v = a.copy();
      flip_key_bit(v, which);
      expect_record(segment(v, 300), DISP_OPEN, CAUSE_OTHER_FLOW);
      expect_record(segment(a, 50), DISP_OPEN, CAUSE_OTHER_FLOW);
      expect_record(segment(a, 50, FLAGS_ACK | FLAGS_PSH), DISP_APPEND_CLOSE, CAUSE_PSH);
    end

    // flags, ACK missing, not eligible
    a = new_flow(fresh_index());
    foreach (bad_flags[i]) begin
      expect_record(segment(a, 64), DISP_OPEN, CAUSE_NONE);
      expect_record(segment(a, 10, bad_flags[i]), DISP_BYPASS, CAUSE_NOT_MERGEABLE);
    end
    expect_record(segment(a, 64), DISP_OPEN, CAUSE_NONE);
    rec = segment(a, 10);
    rec.eligible = 1'b0;
    expect_record(rec, DISP_BYPASS, CAUSE_NOT_MERGEABLE);

    // zero-length segments
    expect_record(segment(a, 64), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 0), DISP_BYPASS, CAUSE_NOT_MERGEABLE);
    expect_record(segment(a, 64), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 0, FLAGS_ACK | FLAGS_PSH), DISP_BYPASS, CAUSE_NOT_MERGEABLE);
    expect_record(segment(a, 0), DISP_BYPASS, CAUSE_NONE);
    expect_record(segment(a, 10, FLAGS_ACK | FLAGS_SYN), DISP_BYPASS, CAUSE_NONE);
    expect_record(segment(a, 10, FLAGS_ACK | FLAGS_PSH), DISP_BYPASS, CAUSE_NONE);

    // sequence
    expect_record(segment(a, 64), DISP_OPEN, CAUSE_NONE);
    a.seq += 32'd1;
    expect_record(segment(a, 64), DISP_OPEN, CAUSE_SEQUENCE);
    a.seq -= 32'd2;
    expect_record(segment(a, 64), DISP_OPEN, CAUSE_SEQUENCE);
    a.seq += 32'h8000_0000;
    expect_record(segment(a, 64), DISP_OPEN, CAUSE_SEQUENCE);
    expect_record(segment(a, 64), DISP_APPEND, CAUSE_NONE);

    // order of causes
    b = new_flow(int'(a.crc[INDEX_W+1:2]));
    expect_record(segment(b, 10, FLAGS_ACK | FLAGS_FIN), DISP_BYPASS, CAUSE_OTHER_FLOW);
    expect_record(segment(a, 64), DISP_OPEN, CAUSE_NONE);
    a.seq += 32'd5;
    expect_record(segment(a, 0), DISP_BYPASS, CAUSE_NOT_MERGEABLE);
    expect_record(segment(a, 64), DISP_OPEN, CAUSE_NONE);
    a.seq += 32'd5;
    a.ack -= 32'd10;
    expect_record(segment(a, 64), DISP_OPEN, CAUSE_SEQUENCE);
    expect_record(segment(a, 16383), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 16383), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 16383), DISP_APPEND, CAUSE_NONE);
    a.tsval -= 32'd1;
    expect_record(segment(a, 16383), DISP_OPEN, CAUSE_NOT_MERGEABLE);

    // signed ACK and TSval steps
    a = new_flow(fresh_index());
    a.ack = 32'hFFFF_FFF0;
    a.tsval = 32'h7FFF_FFF0;
    expect_record(segment(a, 100), DISP_OPEN, CAUSE_NONE);
    a.ack = 32'h0000_0010;
    expect_record(segment(a, 100), DISP_APPEND, CAUSE_NONE);
    a.ack += 32'h7FFF_FFFF;
    expect_record(segment(a, 100), DISP_APPEND, CAUSE_NONE);
    a.ack += 32'h8000_0000;
    expect_record(segment(a, 100), DISP_OPEN, CAUSE_NOT_MERGEABLE);
    a.ack += 32'h8000_0001;
    expect_record(segment(a, 100), DISP_OPEN, CAUSE_NOT_MERGEABLE);
    a.tsval += 32'h0000_0020;
    expect_record(segment(a, 100), DISP_APPEND, CAUSE_NONE);
    a.tsval += 32'h7FFF_FFFF;
    expect_record(segment(a, 100), DISP_APPEND, CAUSE_NONE);
    a.tsval += 32'h8000_0000;
    expect_record(segment(a, 100), DISP_OPEN, CAUSE_NOT_MERGEABLE);
    a.tsval = 32'hFFFF_FFFF;
    expect_record(segment(a, 100), DISP_APPEND, CAUSE_NONE);
    a.tsval = 32'h0000_0005;
    expect_record(segment(a, 100), DISP_APPEND, CAUSE_NONE);
    a.ack += 32'd1;
    a.tsval -= 32'd1;
    expect_record(segment(a, 100), DISP_OPEN, CAUSE_NOT_MERGEABLE);
    expect_record(segment(a, 100, FLAGS_ACK | FLAGS_PSH), DISP_APPEND_CLOSE, CAUSE_PSH);

    // largest byte cap
    a = new_flow(fresh_index());
    expect_record(segment(a, 16383), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 16383), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 16383), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 16276), DISP_APPEND_CLOSE, CAUSE_CAP);
    expect_record(segment(a, 16383), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 16383), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 16383), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 16277), DISP_OPEN, CAUSE_CAP);
    expect_record(segment(a, 16383), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 100, FLAGS_ACK | FLAGS_PSH), DISP_APPEND_CLOSE, CAUSE_PSH);
    expect_record(segment(a, 16383), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 16383), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 16383), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 16276, FLAGS_ACK | FLAGS_PSH), DISP_APPEND_CLOSE, CAUSE_PSH);

    // small and lowered byte caps
    reconfigure(1'b1, 1'b0, 16'h0100, 1000, 64);
    expect_record(segment(a, 1000), DISP_BYPASS, CAUSE_NONE);
    expect_record(segment(a, 999), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 1), DISP_APPEND_CLOSE, CAUSE_CAP);
    expect_record(segment(a, 500), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 501), DISP_OPEN, CAUSE_CAP);
    expect_record(segment(a, 499), DISP_APPEND_CLOSE, CAUSE_CAP);
    expect_record(segment(a, 800), DISP_OPEN, CAUSE_NONE);
    reconfigure(1'b1, 1'b0, 16'h0100, 500, 64);
    expect_record(segment(a, 10), DISP_OPEN, CAUSE_CAP);
    expect_record(segment(a, 490), DISP_APPEND_CLOSE, CAUSE_CAP);
    expect_record(segment(a, 400), DISP_OPEN, CAUSE_NONE);
    a.ack -= 32'd1;
    expect_record(segment(a, 200), DISP_OPEN, CAUSE_NOT_MERGEABLE);
    reconfigure(1'b1, 1'b0, 16'h0100, 1, 64);
    expect_record(segment(a, 1), DISP_BYPASS, CAUSE_CAP);

    // segment caps
    reconfigure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 4);
    expect_record(segment(a, 10), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 10), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 10), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 10), DISP_APPEND_CLOSE, CAUSE_CAP);
    expect_record(segment(a, 10), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 10), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 10), DISP_APPEND, CAUSE_NONE);
    reconfigure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 3);
    expect_record(segment(a, 10), DISP_OPEN, CAUSE_CAP);
    expect_record(segment(a, 10), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(a, 10), DISP_APPEND_CLOSE, CAUSE_CAP);
    reconfigure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 2);
    expect_record(segment(a, 10), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 10, FLAGS_ACK | FLAGS_PSH), DISP_APPEND_CLOSE, CAUSE_PSH);
    expect_record(segment(a, 10), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 10), DISP_APPEND_CLOSE, CAUSE_CAP);
    reconfigure(1'b1, 1'b0, 16'h0100, 1000, 2);
    expect_record(segment(a, 400), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 600), DISP_APPEND_CLOSE, CAUSE_CAP);
    reconfigure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 1);
    expect_record(segment(a, 10), DISP_BYPASS, CAUSE_NONE);
    reconfigure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 0);
    expect_record(segment(a, 10), DISP_BYPASS, CAUSE_NONE);

    // merging switched off
    reconfigure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 64);
    a = new_flow(fresh_index());
    b = new_flow(int'(a.crc[INDEX_W+1:2]));
    v = new_flow(fresh_index());
    expect_record(segment(a, 100), DISP_OPEN, CAUSE_NONE);
    expect_record(segment(a, 100), DISP_APPEND, CAUSE_NONE);
    expect_record(segment(v, 100), DISP_OPEN, CAUSE_NONE);
    reconfigure(1'b0, 1'b0, 16'h0100, CAP_BYTES_MAX, 64);
    expect_record(segment(a, 100), DISP_BYPASS, CAUSE_DISABLED);
    expect_record(segment(a, 100), DISP_BYPASS, CAUSE_NONE);
    expect_record(segment(v, 0), DISP_BYPASS, CAUSE_DISABLED);
    reconfigure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 64);
    expect_record(segment(a, 100), DISP_OPEN, CAUSE_NONE);
    reconfigure(1'b0, 1'b0, 16'h0100, CAP_BYTES_MAX, 64);
    expect_record(segment(b, 100), DISP_BYPASS, CAUSE_DISABLED);
    reconfigure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 64);

    // odd totals, swapped checksum fold
    for (int round = 0; round < 4; round++) begin
      a = new_flow(fresh_index());
      foreach (odd_lengths[i]) begin
        rec = segment(a, round == 0 ? odd_lengths[i] : 2 * rng.range(0, 500) + rng.range(0, 1) + 1);
        if (round < 2)
          rec.csum = odd_sums[i];
        expect_record(rec, i == 0 ? DISP_OPEN : DISP_APPEND, CAUSE_NONE);
      end
      case (round)
        0: expect_record(segment(a, 13, FLAGS_ACK | FLAGS_PSH), DISP_APPEND_CLOSE, CAUSE_PSH);
        1: expect_record(segment(new_flow(int'(a.crc[INDEX_W+1:2])), 13), DISP_OPEN, CAUSE_OTHER_FLOW);
        2: begin
          a.seq += 32'd3;
          expect_record(segment(a, 13), DISP_OPEN, CAUSE_SEQUENCE);
        end
        default: expect_record(segment(a, 0), DISP_BYPASS, CAUSE_NOT_MERGEABLE);
      endcase
    end
    drain();

    // crowded indices
    reconfigure(1'b1, 1'b0, 16'h0100, 4000, 6);
    foreach (crowd_index[i])
      crowd_index[i] = fresh_index();
    foreach (crowd[i])
      crowd[i] = new_flow(crowd_index[i % 4]);
    begin
      for (int n = 0; n < 600; n++) begin
        int pick = rng.range(0, 11);
        int roll = rng.range(0, 99);
        bit [7:0] flags = rng.chance(8) ? FLAGS_ACK | FLAGS_PSH : FLAGS_ACK;
        if (roll < 4)
          crowd[pick].seq += 32'(rng.range(1, 3));
        else if (roll < 7)
          crowd[pick].ack -= 32'd1;
        else if (roll < 9)
          crowd[pick].tsval -= 32'd1;
        else
          step(crowd[pick]);
        if (rng.chance(5))
          flags = bad_flags[rng.range(0, 8)];
        rec = segment(crowd[pick], rng.chance(5) ? 0 : rng.range(1, 2000), flags);
        if (rng.chance(3))
          rec.eligible = 1'b0;
        while (send_queue.size() >= 16)
          wait_cycles(1);
        push(rec, rng.range(1, 4));
      end
    end
    drain();

    for (int cause = 1; cause < 8; cause++)
      if (cause != int'(CAUSE_AGING) && cause_seen[cause] == 0)
        fail($sformatf("run closed no group with cause %0d", cause));
  endtask

  // Records hunting aging decisions
  localparam int HUNTERS = 24;

  int hunter_index[HUNTERS];
  int hunter_phase[HUNTERS];
  int hunter_offset[HUNTERS];
  int hunter_step[HUNTERS];
  bit hunter_won[HUNTERS];
  int hunter_state[HUNTERS];
  longint hunter_update[HUNTERS];

  function automatic bit hunter_busy();
    foreach (hunter_state[s])
      if (hunter_state[s] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int open_outside(const ref int busy[$]);
    int groups = model.open_groups();
    foreach (busy[i])
      groups -= int'(model.open[busy[i]]);
    return groups;
  endfunction

  // Pattern aging under busy traffic
  task automatic age_pattern(int density, int stride, int offset);
    int pattern[$];
    int spare[$];
    int busy[$];
    int pick;
    longint start;
    if (model.open_groups() != 0)
      fail("bench: aging pattern started with groups open");

    // busy slots come from outside the pattern, or from it when it covers the lane
    for (int i = 0; i < FLOWS; i++)
      if (i % stride == offset && rng.chance(density))
        pattern.push_back(i);
      else
        spare.push_back(i);
    for (int i = 0; i < 8; i++)
      if (spare.size() > 0) begin
        pick = rng.range(0, spare.size() - 1);
        busy.push_back(spare[pick]);
        spare.delete(pick);
      end else begin
        pick = rng.range(0, pattern.size() - 1);
        busy.push_back(pattern[pick]);
        pattern.delete(pick);
      end

    foreach (pattern[i]) begin
      flows[pattern[i]] = new_flow(pattern[i]);
      push(segment(flows[pattern[i]], 100), 2, 1'b0, DISP_OPEN, CAUSE_NONE);
    end
    stream_indices = busy;
    foreach (busy[i]) begin
      flows[busy[i]] = null;
      group_left[busy[i]] = 0;
    end

    // traffic until the pattern ages
    start = cycle;
    fork
      begin
        fork
          stream(100000, 600, 1);
        join_none
        wait_cycles(2 * pattern.size() + 20);
        while (open_outside(busy) > 0 && cycle - start < 2000)
          wait_cycles(1);
        disable fork;
      end
    join
    foreach (busy[i])
      if (group_left[busy[i]] != 0) begin
        push(segment(flows[busy[i]], 10, FLAGS_ACK | FLAGS_PSH));
        group_left[busy[i]] = 0;
      end
    drain();
    wait_all_closed(1200);
  endtask

  // Aging close timing and races
  task automatic test_aging();
    int timeout = 3;
    int densities[5] = '{100, 50, 25, 12, 6};
    longint hunt_end;
    int busy[$];
    int idle[$];
    int race[$];
    int held[$];
    int offsets[$];
    longint opened[$];
    longint sent;
    longint hold_start;
    lane_flow f;
    int index;
    int closes_before;

    configure(1'b1, 1'b1, timeout, CAP_BYTES_MAX, 64);
    reset_lane();

    // aging beside busy slots
    for (int i = 0; i < 8; i++)
      busy.push_back(fresh_index());
    for (int i = 0; i < 32; i++)
      idle.push_back(fresh_index());
    foreach (idle[i]) begin
      flows[idle[i]] = new_flow(idle[i]);
      push(segment(flows[idle[i]], rng.range(1, 1460)), rng.range(1, 8), 1'b0, DISP_OPEN, CAUSE_NONE);
      if (rng.chance(50))
        push(segment(flows[idle[i]], rng.range(1, 1460)), rng.range(1, 8), 1'b0, DISP_APPEND, CAUSE_NONE);
    end
    stream_indices = busy;
    closes_before = aging_seen;
    stream(700, 600, 2);
    drain();
    foreach (busy[i])
      if (flows[busy[i]] != null) begin
        push(segment(flows[busy[i]], 10, FLAGS_ACK | FLAGS_PSH));
        group_left[busy[i]] = 0;
      end
    drain();
    wait_all_closed(2000);
    if (aging_seen - closes_before < idle.size())
      fail($sformatf("only %0d aging closes for %0d idle groups", aging_seen - closes_before, idle.size()));

    // far from the aging edge
    f = new_flow(fresh_index());
    send_now(segment(f, 100), DISP_OPEN, CAUSE_NONE, sent);
    wait_until(sent + TICK * timeout - 40);
    send_now(segment(f, 100), DISP_APPEND, CAUSE_NONE, sent);
    wait_until(sent + TICK * timeout + AGING_LATE + VERDICT_PATH + 60);
    send_now(segment(f, 100), DISP_OPEN, CAUSE_NONE, sent);
    drain();
    wait_all_closed(1000);

    // kept alive within one tick
    reconfigure(1'b1, 1'b1, 1, CAP_BYTES_MAX, 64);
    f = new_flow(fresh_index());
    push(segment(f, 100), 1, 1'b0, DISP_OPEN, CAUSE_NONE);
    for (int i = 0; i < 12; i++)
      push(segment(f, 100), 48, 1'b1, DISP_APPEND, CAUSE_NONE);
    drain();
    wait_all_closed(1000);

    // sweep across the aging window, where either outcome is right
    reconfigure(1'b1, 1'b1, timeout, CAP_BYTES_MAX, 64);
    send_log.delete();
    log_sends = 1'b1;
    for (int offset = -48; offset <= 400; offset += 16) begin
      index = fresh_index();
      flows[index] = new_flow(index);
      race.push_back(index);
      offsets.push_back(offset);
      push(segment(flows[index], 200), 2, 1'b0, DISP_OPEN, CAUSE_NONE);
    end
    while (send_queue.size() > 0)
      wait_cycles(1);
    log_sends = 1'b0;
    foreach (race[i])
      opened.push_back(send_log[i]);
    foreach (race[i]) begin
      int disp = ANY;
      int cause = ANY;
      wait_until(opened[i] + TICK * timeout + longint'(offsets[i]) - 1);
      if (offsets[i] <= -16) begin
        disp = DISP_APPEND;
        cause = CAUSE_NONE;
      end else if (offsets[i] >= 368) begin
        disp = DISP_OPEN;
        cause = CAUSE_NONE;
      end else begin
        race_records = 1'b1;
      end
      push(segment(flows[race[i]], 300), 1, 1'b0, disp, cause);
      race_records = 1'b0;
    end
    drain();
    wait_all_closed(1000);

    // aging with verdict credits withheld
    for (int i = 0; i < 12; i++) begin
      index = fresh_index();
      held.push_back(index);
      flows[index] = new_flow(index);
      push(segment(flows[index], 300), 2, 1'b0, DISP_OPEN, CAUSE_NONE);
    end
    drain();
    hold_credits();
    hold_start = cycle;
    wait_cycles(int'(TICK) * timeout + 200);
    for (int i = 0; i < 4; i++)
      push(segment(new_flow(fresh_index()), 100), 3, 1'b0, DISP_OPEN, CAUSE_NONE);
    race_records = 1'b1;
    push(segment(flows[held[0]], 100), 3);
    race_records = 1'b0;
    wait_cycles(1000);
    if (verdicts_seen - credits_sent != longint'(LANE_VRD_CREDITS))
      fail($sformatf("%0d verdicts outstanding with credits withheld, not %0d", verdicts_seen - credits_sent,
                     LANE_VRD_CREDITS));
    if (last_verdict > hold_start + longint'(TICK) * timeout + AGING_LATE + 200)
      fail($sformatf("verdict at cycle %0d, long after credits were withheld at %0d", last_verdict, hold_start));
    release_credits();
    drain();
    wait_all_closed(2000);

    // ages count while aging is off, so old groups close soon after it is switched on
    reconfigure(1'b1, 1'b0, timeout, CAP_BYTES_MAX, 64);
    for (int i = 0; i < 8; i++)
      push(segment(new_flow(fresh_index()), 100), 2, 1'b0, DISP_OPEN, CAUSE_NONE);
    drain();
    wait_cycles(int'(TICK) * timeout * 4);
    if (model.open_groups() != 8)
      fail($sformatf("%0d groups open with aging off, not 8", model.open_groups()));
    configure(1'b1, 1'b1, timeout, CAP_BYTES_MAX, 64);
    wait_all_closed(int'(AGING_LATE + VERDICT_PATH) + 40);

    // slot patterns left to age
    reconfigure(1'b1, 1'b1, 2, CAP_BYTES_MAX, 64);
    foreach (densities[d])
      age_pattern(densities[d], 1, 0);
    for (int offset = 0; offset < 8; offset++)
      age_pattern(100, 8, offset);

    // each slot's record steps toward the cycle where its group's aging decision falls
    recycle_indices();
    for (int s = 0; s < HUNTERS; s++) begin
      hunter_index[s] = fresh_index();
      flows[hunter_index[s]] = new_flow(hunter_index[s]);
      hunter_phase[s] = (s * 11) % int'(TICK);
      hunter_offset[s] = int'(TICK) * 3;
      hunter_step[s] = 32;
      hunter_won[s] = 1'b1;
      hunter_state[s] = 0;
    end
    hunt_end = cycle + 6000;
    while (cycle < hunt_end || hunter_busy()) begin
      for (int s = 0; s < HUNTERS; s++) begin
        index = hunter_index[s];
        case (hunter_state[s])

          // refresh at fixed tick phase
          0: if (cycle < hunt_end && (cycle + 1) % TICK == longint'(hunter_phase[s])) begin
            outcome_ready[index] = 1'b0;
            push(segment(flows[index], 100));
            hunter_state[s] = 1;
          end

          1: if (outcome_ready[index]) begin
            hunter_update[s] = outcome_sent[index];
            hunter_state[s] = 2;
          end

          // probe, then move the offset half as far each time the outcome turns
          2: if (cycle + 1 >= hunter_update[s] + longint'(hunter_offset[s])) begin
            outcome_ready[index] = 1'b0;
            race_records = 1'b1;
            push(segment(flows[index], 100));
            race_records = 1'b0;
            hunter_state[s] = 3;
          end

          default: if (outcome_ready[index]) begin
            bit won = outcome_disp[index] == DISP_APPEND;
            int offset = int'(outcome_sent[index] - hunter_update[s]);
            if (won != hunter_won[s] && hunter_step[s] > 1)
              hunter_step[s] = hunter_step[s] / 2;
            hunter_won[s] = won;
            hunter_offset[s] = won ? offset + hunter_step[s] : offset - hunter_step[s];
            hunter_state[s] = 0;
          end
        endcase
      end
      wait_cycles(1);
    end
    drain();
    wait_all_closed(1200);

    $display("FIGURE lane_aging_race_appended %0d", race_appended);
    $display("FIGURE lane_aging_race_reopened %0d", race_reopened);
    $display("FIGURE lane_aging_closes %0d", aging_seen);
    $display("FIGURE lane_aging_late_max_cycles %0d", aging_late_max);
    if (race_appended == 0 || race_reopened == 0)
      fail("no record met its group's aging window from both sides");
  endtask

  // Verdict credit starvation and delays
  task automatic test_credits();
    longint hold_start;
    longint held = 0;
    int rate;
    configure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 64);
    reset_lane();
    pick_stream_indices(32);

    // starvation and resume
    for (int round = 0; round < 3; round++) begin
      fork
        stream(300);
        begin
          wait_cycles(60 + 40 * round);
          hold_credits();
          hold_start = cycle;
          wait_cycles(400);
          if (records_sent - verdicts_seen > held)
            held = records_sent - verdicts_seen;
          if (verdicts_seen - credits_sent != longint'(LANE_VRD_CREDITS))
            fail($sformatf("%0d verdicts outstanding with credits withheld, not %0d",
                           verdicts_seen - credits_sent, LANE_VRD_CREDITS));
          if (last_verdict > hold_start + 100)
            fail($sformatf("verdict at cycle %0d, after credits were withheld at %0d", last_verdict, hold_start));
          if (last_credit > hold_start + 200)
            fail($sformatf("record credit at cycle %0d with credits withheld since %0d", last_credit, hold_start));
          release_credits();
        end
      join
      drain();
    end
    $display("FIGURE lane_records_held %0d", held);

    // random credit delays
    credit_spread = 20;
    stream(1500);
    drain();
    credit_spread = 0;

    // credits returned four cycles late close the verdict loop at eight cycles, still a record every two
    credit_delay = 4;
    pick_stream_indices(16);
    send_log.delete();
    log_sends = 1'b1;
    stream(1200);
    drain();
    log_sends = 1'b0;
    rate = send_rate(100, 1000);
    $display("FIGURE lane_records_per_kcycle_late_credit %0d", rate);
    if (rate < RATE_LIMIT)
      fail($sformatf("%0d records per kcycle with credits returned %0d cycles late", rate, credit_delay));
    credit_delay = 0;

    // short holds of random length
    fork
      stream(800);
      repeat (30) begin
        wait_cycles(rng.range(5, 40));
        hold_credits();
        wait_cycles(rng.range(1, 30));
        release_credits();
      end
    join
    drain();
  endtask

  // Reset in mid-traffic
  task automatic test_reset();
    int opened;
    configure(1'b1, 1'b1, 16'h0100, CAP_BYTES_MAX, 64);
    reset_lane();
    pick_stream_indices(FLOWS);

    for (int round = 0; round < 4; round++) begin

      // reset under load
      fork
        begin
          fork
            stream(400);
          join_none
          wait_cycles(300 + 37 * round);
          if (round == 1) begin
            hold_credits();
            wait_cycles(100);
          end
          disable fork;
        end
      join
      if (round == 2) begin
        reconfigure(1'b1, 1'b1, 2, CAP_BYTES_MAX, 64);
        wait_cycles(100);
      end else if (flight.size() == 0) begin
        fail("bench: no record in flight at the reset");
      end
      reset_lane();
      credit_hold = 1'b0;
      forget_groups();
      configure(1'b1, 1'b1, 16'h0100, CAP_BYTES_MAX, 64);

      // continuing record opens
      opened = 0;
      foreach (before_reset_open[i])
        if (before_reset_open[i] && flows[i] != null) begin
          flows[i].seq = before_reset_seq[i];
          push(segment(flows[i], 100), 1, 1'b0, DISP_OPEN, CAUSE_NONE);
          group_left[i] = 1;
          opened++;
        end
      if (opened == 0)
        fail("bench: no group open at the reset");
      drain();

      // verdict credits rebuilt
      hold_credits();
      stream(LANE_VRD_CREDITS + 4);
      wait_cycles(60);
      if (verdicts_seen - credits_sent != longint'(LANE_VRD_CREDITS))
        fail($sformatf("%0d verdicts outstanding after reset with credits withheld, not %0d",
                       verdicts_seen - credits_sent, LANE_VRD_CREDITS));
      release_credits();
      drain();
    end
  endtask

  // Memory BIST. A start must clear the fail bit within a few cycles, and a
  // fault that appears once done is set must leave fail alone, because the
  // engine has stopped reading.
  task automatic bist_run(bit faulty);
    longint start = cycle;
    bist_start = 1'b1;
    while (bist_done !== 1'b1) begin
      if (cycle - start > BIST_MAX_CYCLES)
        abort($sformatf("bist_done not set %0d cycles after bist_start", BIST_MAX_CYCLES));
      if (cycle - start == BIST_CLEAR_CYCLES) begin
        if (bist_fail !== 1'b0)
          fail($sformatf("bist_fail still set %0d cycles after bist_start", BIST_CLEAR_CYCLES));
        bist_fail_allowed = faulty;
      end
      wait_cycles(1);
    end
    $display("FIGURE lane_bist_cycles %0d", cycle - start);
    if (cycle - start < BIST_MIN_CYCLES)
      fail($sformatf("bist_done after %0d cycles, too soon for March C- over 128 words", cycle - start));
    if (faulty && bist_fail !== 1'b1)
      fail($sformatf("no BIST fail with %s read bit %0d stuck at 1", FAULT_MACRO, FAULT_BIT));
    repeat (20) begin
      wait_cycles(1);
      if (bist_done !== 1'b1 || bist_fail !== faulty)
        fail($sformatf("after BIST done: bist_done %b bist_fail %b", bist_done, bist_fail));
    end
    if (!faulty) begin
      rsc_fault_pkg::set_fault(FAULT_MACRO, FAULT_BIT, 1'b1);
      repeat (20) begin
        wait_cycles(1);
        if (bist_done !== 1'b1 || bist_fail !== 1'b0)
          fail($sformatf("a fault after BIST done changed its status: bist_done %b bist_fail %b", bist_done,
                         bist_fail));
      end
      rsc_fault_pkg::clear_fault();
    end
    bist_start = 1'b0;
    start = cycle;
    while (bist_done !== 1'b0) begin
      if (cycle - start > 16)
        abort("bist_done still set 16 cycles after bist_start fell");
      wait_cycles(1);
    end
    wait_cycles(8);
  endtask

  task automatic test_bist();
    configure(1'b1, 1'b0, 16'h0100, CAP_BYTES_MAX, 64);
    reset_lane();
    test_mode = 1'b1;
    wait_cycles(4);

    bist_run(1'b0);

    // abort by a falling request
    bist_start = 1'b1;
    wait_cycles(300);
    bist_start = 1'b0;
    wait_cycles(int'(BIST_MIN_CYCLES) * 2);
    if (bist_done !== 1'b0)
      fail("bist_done set after the request fell mid-run");

    // a stuck read bit in one register file, then a clean run again
    rsc_fault_pkg::set_fault(FAULT_MACRO, FAULT_BIT, 1'b1);
    bist_run(1'b1);
    rsc_fault_pkg::clear_fault();
    bist_run(1'b0);

    test_mode = 1'b0;
    wait_cycles(2);
    reset_lane();
    pick_stream_indices(FLOWS);
    stream(400);
    drain();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main

  task automatic finish_run();
    drain();
    wait_cycles(20);
    if (record_credits + int'(credit_q) != credit_count)
      fail($sformatf("%0d of %0d record credits returned at the end", record_credits + int'(credit_q), credit_count));
    $display("verdicts: bypass %0d, open %0d, append %0d, append and close %0d", disp_seen[0], disp_seen[1],
             disp_seen[2], disp_seen[3]);
    $display("closes: other flow %0d, sequence %0d, not mergeable %0d, cap %0d, PSH %0d, aging %0d, disabled %0d",
             cause_seen[1], cause_seen[2], cause_seen[3], cause_seen[4], cause_seen[5], cause_seen[6], cause_seen[7]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Clock and watchdog stand apart, so a run's own forks never wait on them
  real half_period = 0.5;
  real watchdog_period = 1.0;
  longint watchdog_cycles = 60000;

  initial begin
    if ($value$plusargs("period_ns=%f", watchdog_period))
      half_period = watchdog_period / 2.0;
    forever #(half_period) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", watchdog_period));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #(watchdog_period * real'(watchdog_cycles));
    abort($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
  end

  initial begin
    int order_tmp;
    int swap;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("credits=%d", credit_count))
      credit_count = META_DEPTH;
    if (!$value$plusargs("records=%d", record_count))
      record_count = 6000;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    verbose = $test$plusargs("verbose");
    $display("rsc_lane_tb: test %s, seed %0d, %0d record credits, period %0.3f ns", test_name, seed, credit_count,
             period_ns);
    if (credit_count < 2 || credit_count > META_DEPTH)
      abort($sformatf("+credits=%0d outside 2 to %0d", credit_count, META_DEPTH));

    rng = new(64'(seed));
    junk_rng = new(64'(seed) + 64'd1000);
    model = new();
    lane_number = int'(rng.next() % 32'd4);
    foreach (index_order[i])
      index_order[i] = i;
    for (int i = FLOWS - 1; i > 0; i--) begin
      swap = rng.range(0, i);
      order_tmp = index_order[i];
      index_order[i] = index_order[swap];
      index_order[swap] = order_tmp;
    end
    foreach (disp_seen[i])
      disp_seen[i] = 0;
    foreach (cause_seen[i])
      cause_seen[i] = 0;
    foreach (group_left[i])
      group_left[i] = 0;
    clear_link();

    wait_cycles(2);
    if (!(test_name inside {"workload", "rate_depth2", "rate", "latency", "same_flow", "collisions", "aging",
                            "credits", "reset", "bist"}))
      abort($sformatf("unknown test %s", test_name));

    // Runs are separate if statements rather than the arms of one case. The
    // simulator splits a long block into C++ functions only between top-level
    // statements, and a case over every run became one 4.8 MB function that
    // took 8 minutes to compile.
    if (test_name == "workload")
      test_workload();
    if (test_name == "rate_depth2")
      test_rate(2);
    if (test_name == "rate")
      test_rate(META_DEPTH);
    if (test_name == "latency")
      test_latency();
    if (test_name == "same_flow")
      test_same_flow();
    if (test_name == "collisions")
      test_collisions();
    if (test_name == "aging")
      test_aging();
    if (test_name == "credits")
      test_credits();
    if (test_name == "reset")
      test_reset();
    if (test_name == "bist")
      test_bist();
    finish_run();
  end

endmodule
