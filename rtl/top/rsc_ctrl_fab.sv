// AHB-Lite register slave on fab_clk and the fab side of both clock crossings.
// The address phase is registered, writes land at the end of the data phase
// and reads come straight from the registers. A data phase waits only while
// the fab reset holds the registers, and then completes on their values after
// the reset.
// The configuration and the counter snapshot cross to core_clk in four-phase
// request and acknowledge handshakes, each side holding its data stable while
// its own half of the handshake is up.
module rsc_ctrl_fab
  import rsc_pkg::*;
(
  input  logic fab_clk,
  input  logic rst_n,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,

  // Configuration handshake
  output logic cfg_req,
  input  logic cfg_ack,
  output logic [1:0] cfg_held_ctrl,
  output logic [TIMEOUT_W-1:0] cfg_held_timeout,
  output logic [CAP_W-1:0] cfg_held_cap_bytes,
  output logic [CAP_W-1:0] cfg_held_cap_segs,
  input  logic core_active,

  // Snapshot handshake
  output logic snap_req,
  input  logic snap_ack,
  input  logic [8*32-1:0] snap_counters
);

  localparam logic [31:0] ID_VALUE = 32'h5253_4305;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h002;
  localparam logic [9:0] ADDR_CAP_BYTES = 10'h003;
  localparam logic [9:0] ADDR_CAP_SEGS = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_SNAPSHOT = 10'h006;
  localparam logic [9:0] ADDR_COUNTERS = 10'h008;

  logic data_phase;
  logic data_write;
  logic [9:0] data_addr;
  logic write_ctrl;
  logic write_timeout;
  logic write_cap_bytes;
  logic write_cap_segs;
  logic write_snapshot;

  logic [1:0] reg_ctrl;
  logic [TIMEOUT_W-1:0] reg_timeout;
  logic [CAP_W-1:0] reg_cap_bytes;
  logic [CAP_W-1:0] reg_cap_segs;

  logic cfg_ack_sync;
  logic core_active_sync;
  logic core_active_q;
  logic cfg_pending;
  logic cfg_start;
  logic cfg_busy;

  logic snap_ack_sync;
  logic snap_busy;
  logic snap_arrive;
  logic counters_valid;
  logic [31:0] counters [8];

  // Address phase
  // The data phase is tracked with no reset, so that a transfer whose address
  // phase comes before or during a fab reset waits for its end, whatever the
  // core reset does meanwhile. The flag takes a known value at the first
  // rising edge of fab_clk at which ahb_hready is 1, which the bus gives in
  // its own reset.
  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      data_write <= ahb_hwrite;
      data_addr <= ahb_haddr[11:2];
    end
  end

  // Wait while the registers are in reset
  assign ahb_hreadyout = rst_n || !data_phase;

  // Write decode
  assign write_ctrl = data_phase && data_write && (data_addr == ADDR_CTRL);
  assign write_timeout = data_phase && data_write && (data_addr == ADDR_TIMEOUT);
  assign write_cap_bytes = data_phase && data_write && (data_addr == ADDR_CAP_BYTES);
  assign write_cap_segs = data_phase && data_write && (data_addr == ADDR_CAP_SEGS);
  assign write_snapshot = data_phase && data_write && (data_addr == ADDR_SNAPSHOT) && ahb_hwdata[0];

  // Configuration registers
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      reg_ctrl <= '0;
      reg_timeout <= 15'h0100;
      reg_cap_bytes <= CAP_BYTES_MAX;
      reg_cap_segs <= 16'd64;
    end else begin
      if (write_ctrl) begin
        reg_ctrl <= ahb_hwdata[1:0];
      end

      if (write_timeout) begin
        reg_timeout <= ahb_hwdata[TIMEOUT_W-1:0];
      end

      if (write_cap_bytes) begin
        reg_cap_bytes <= (ahb_hwdata[15:0] > CAP_BYTES_MAX) ? CAP_BYTES_MAX : ahb_hwdata[15:0];
      end

      if (write_cap_segs) begin
        reg_cap_segs <= ahb_hwdata[15:0];
      end
    end
  end

  // Configuration transfer
  rsc_sync u_cfg_ack_sync (
    .clk(fab_clk),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  rsc_sync u_core_active_sync (
    .clk(fab_clk),
    .d(core_active),
    .q(core_active_sync)
  );

  assign cfg_start = cfg_pending && !cfg_req && !cfg_ack_sync;
  assign cfg_busy = cfg_pending || cfg_req;

  // A fab reset leaves the transfer pending, so the reset values go out as
  // soon as the handshake that the reset cut short has returned to idle.
  // A rise of core_active marks a core reset that ended and needs the
  // configuration again.
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      core_active_q <= 1'b1;
      cfg_pending <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      core_active_q <= core_active_sync;
      cfg_pending <= (cfg_pending && !cfg_start)
                     || write_ctrl || write_timeout || write_cap_bytes || write_cap_segs
                     || (core_active_sync && !core_active_q);

      if (cfg_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (cfg_start) begin
      cfg_held_ctrl <= reg_ctrl;
      cfg_held_timeout <= reg_timeout;
      cfg_held_cap_bytes <= reg_cap_bytes;
      cfg_held_cap_segs <= reg_cap_segs;
    end
  end

  // Counter snapshot
  rsc_sync u_snap_ack_sync (
    .clk(fab_clk),
    .d(snap_ack),
    .q(snap_ack_sync)
  );

  assign snap_busy = snap_req || snap_ack_sync;
  assign snap_arrive = snap_req && snap_ack_sync;

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
      counters_valid <= 1'b0;
    end else begin
      if (write_snapshot && !snap_busy) begin
        snap_req <= 1'b1;
      end else if (snap_arrive) begin
        snap_req <= 1'b0;
      end

      if (snap_arrive) begin
        counters_valid <= 1'b1;
      end
    end
  end

  // The counter registers have no reset of their own. They read as zero
  // until the first snapshot arrives, which gives the same reset value.
  always_ff @(posedge fab_clk) begin
    if (snap_arrive) begin
      for (int i = 0; i < 8; i++) begin
        counters[i] <= snap_counters[32*i +: 32];
      end
    end
  end

  // Read data
  always_comb begin
    ahb_hrdata = '0;

    case (data_addr)
      ADDR_ID: ahb_hrdata = ID_VALUE;
      ADDR_CTRL: ahb_hrdata[1:0] = reg_ctrl;
      ADDR_TIMEOUT: ahb_hrdata[TIMEOUT_W-1:0] = reg_timeout;
      ADDR_CAP_BYTES: ahb_hrdata[CAP_W-1:0] = reg_cap_bytes;
      ADDR_CAP_SEGS: ahb_hrdata[CAP_W-1:0] = reg_cap_segs;
      ADDR_STATUS: ahb_hrdata[1:0] = {snap_busy, cfg_busy};
      default: begin
        if ((data_addr[9:3] == ADDR_COUNTERS[9:3]) && counters_valid) begin
          ahb_hrdata = counters[data_addr[2:0]];
        end
      end
    endcase
  end

endmodule
