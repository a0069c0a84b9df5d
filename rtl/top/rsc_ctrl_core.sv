// Core side of the control crossings, the event counters and the configuration bus.
// A synchronized configuration request loads the core copies from the fab
// side's held words and sends all four words to the link blocks again, as
// does every core reset. A snapshot request captures the eight counters once,
// in the cycle its synchronized level rises, and they hold until the next
// request, across a core reset too.
module rsc_ctrl_core
  import rsc_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,

  // Configuration handshake
  input  logic cfg_req,
  output logic cfg_ack,
  input  logic [1:0] cfg_held_ctrl,
  input  logic [TIMEOUT_W-1:0] cfg_held_timeout,
  input  logic [CAP_W-1:0] cfg_held_cap_bytes,
  input  logic [CAP_W-1:0] cfg_held_cap_segs,
  output logic core_active,

  // Snapshot handshake
  input  logic snap_req,
  output logic snap_ack,
  output logic [8*32-1:0] snap_counters,

  // Counter events
  input  logic cnt_rx_frame,
  input  logic cnt_dropped,
  input  logic cnt_unparsed,
  input  logic cnt_record,
  input  logic cnt_merged,
  input  logic cnt_group_closed,
  input  logic cnt_aging_close,
  input  logic cnt_verdict_error,

  // Configuration bus to the link blocks
  output logic cfg_valid,
  output logic [1:0] cfg_addr,
  output logic [15:0] cfg_data
);

  logic cfg_req_sync;
  logic cfg_capture;
  logic [1:0] core_ctrl;
  logic [TIMEOUT_W-1:0] core_timeout;
  logic [CAP_W-1:0] core_cap_bytes;
  logic [CAP_W-1:0] core_cap_segs;
  logic send_active;
  logic [1:0] send_word;
  logic [15:0] send_data;

  logic snap_req_sync;
  logic snap_capture;
  logic [7:0] events;
  logic [7:0] events_q;
  logic [31:0] counters [8];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // Configuration transfer
  rsc_sync u_cfg_req_sync (
    .clk(core_clk),
    .d(cfg_req),
    .q(cfg_req_sync)
  );

  assign cfg_capture = cfg_req_sync && !cfg_ack;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      core_ctrl <= '0;
      core_timeout <= 15'h0100;
      core_cap_bytes <= CAP_BYTES_MAX;
      core_cap_segs <= 16'd64;
    end else if (cfg_capture) begin
      cfg_ack <= 1'b1;
      core_ctrl <= cfg_held_ctrl;
      core_timeout <= cfg_held_timeout;
      core_cap_bytes <= cfg_held_cap_bytes;
      core_cap_segs <= cfg_held_cap_segs;
    end else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // Configuration bus, four words after every reset and every capture
  always_ff @(posedge core_clk) begin
    if (!rst_n || cfg_capture) begin
      send_active <= 1'b1;
      send_word <= 2'd0;
    end else if (send_active) begin
      send_active <= (send_word != 2'd3);
      send_word <= send_word + 2'd1;
    end
  end

  always_comb begin
    case (send_word)
      2'd0: send_data = {14'd0, core_ctrl};
      2'd1: send_data = {1'b0, core_timeout};
      2'd2: send_data = core_cap_bytes;
      default: send_data = core_cap_segs;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= send_active;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_addr <= send_word;
    cfg_data <= send_data;
  end

  // Counters
  // The event pulses come from units across the core, so they are
  // registered here before they reach the 32-bit counters.
  assign events = {cnt_verdict_error, cnt_aging_close, cnt_group_closed, cnt_merged,
                   cnt_record, cnt_unparsed, cnt_dropped, cnt_rx_frame};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        counters[i] <= '0;
      end else if (events_q[i]) begin
        counters[i] <= counters[i] + 32'd1;
      end
    end
  end

  // Counter snapshot
  rsc_sync u_snap_req_sync (
    .clk(core_clk),
    .d(snap_req),
    .q(snap_req_sync)
  );

  assign snap_capture = snap_req_sync && !snap_ack;

  // The acknowledge has no reset, so that a core reset in the middle of a
  // handshake neither drops it nor takes a second capture while the fab side
  // may be loading the first. The fab reset holds the request low through
  // power-up, which makes it known.
  always_ff @(posedge core_clk) begin
    snap_ack <= snap_req_sync;
  end

  always_ff @(posedge core_clk) begin
    if (snap_capture) begin
      for (int i = 0; i < 8; i++) begin
        snap_counters[32*i +: 32] <= counters[i];
      end
    end
  end

  // The fab side may load the words at any time while its request is up, so
  // they hold from the capture until the request falls, through a core reset too
  snapshot_held: assert property (@(posedge core_clk)
    $past(snap_req_sync) && $past(snap_req_sync, 2) |-> $stable(snap_counters));

endmodule
