// Mirid-RSC top: reset synchronizers, port gating and the unit instances.
// Frames flow from the walker through the distributor and the two link
// blocks to the four lanes, and the builder sends them on to DMA from the
// staging ring once their verdicts return. Control and test sit on their own
// clocks and reach core_clk only through the crossing units.
module mirid_rsc
  import rsc_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fab_clk,
  input  logic fab_rst_n,

  // Test access port
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // Receive stream
  input  logic [BEAT_W-1:0] rx_tdata,
  input  logic [KEEP_W-1:0] rx_tkeep,
  input  logic rx_tlast,
  input  logic rx_tvalid,
  output logic rx_tready,

  // Payload stream
  output logic [BEAT_W-1:0] dma_pld_tdata,
  output logic [KEEP_W-1:0] dma_pld_tkeep,
  output logic dma_pld_tlast,
  output logic [TUSER_W-1:0] dma_pld_tuser,
  output logic dma_pld_tvalid,
  input  logic dma_pld_tready,

  // Descriptor stream
  output logic [DSC_W-1:0] dma_dsc_tdata,
  output logic dma_dsc_tlast,
  output logic dma_dsc_tvalid,
  input  logic dma_dsc_tready,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  // Scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic [LANES-1:0] lane_rst_n;
  logic test_en;

  // Walker to staging and distributor
  logic ring_wr_en;
  logic [8:0] ring_wr_addr;
  logic [BEAT_W-1:0] ring_wr_data;
  logic [9:0] ring_rd_ptr;
  logic fq_almost_full;
  logic walker_rx_tready;
  logic fs_valid;
  logic fs_ready;
  logic fs_parsed;
  logic [HANDLE_W-1:0] fs_handle;
  logic [8:0] fs_end_addr;
  logic [5:0] fs_last_bytes;
  logic [7:0] fs_pld_offset;
  logic [REC_W-1:0] fs_record;
  logic [127:0] fs_outer_src;
  logic [127:0] fs_outer_dst;
  logic [15:0] fs_outer_sport;
  logic [23:0] fs_vni;

  // Distributor to builder and link blocks
  logic fq_push;
  logic [HANDLE_W-1:0] fq_handle;
  logic [8:0] fq_end_addr;
  logic [5:0] fq_last_bytes;
  logic [7:0] fq_pld_offset;
  logic fq_has_lane;
  logic [1:0] fq_lane;
  logic west_half_valid;
  logic west_half_lane;
  logic [REC_W/2-1:0] west_half_data;
  logic [1:0] west_lane_ready;
  logic east_half_valid;
  logic east_half_lane;
  logic [REC_W/2-1:0] east_half_data;
  logic [1:0] east_lane_ready;

  // Link blocks to builder
  logic west_vrd_valid;
  logic west_vrd_lane;
  logic [VRD_W-1:0] west_vrd_data;
  logic [1:0] west_vrd_credit;
  logic east_vrd_valid;
  logic east_vrd_lane;
  logic [VRD_W-1:0] east_vrd_data;
  logic [1:0] east_vrd_credit;

  // Ring reads
  logic rd_req;
  logic [8:0] rd_addr;
  logic rd_grant;
  logic rd_valid;
  logic [BEAT_W-1:0] rd_data;
  logic builder_pld_tvalid;
  logic builder_dsc_tvalid;

  // Lane links, indexed by lane
  logic [LANES-1:0] meta_valid;
  logic [REC_W-1:0] meta_data [LANES];
  logic [LANES-1:0] meta_credit;
  logic [LANES-1:0] vrd_valid;
  logic [VRD_W-1:0] vrd_data [LANES];
  logic [LANES-1:0] vrd_credit;

  // Lane configuration, one copy per link block
  logic west_merge_en;
  logic west_age_en;
  logic [TIMEOUT_W-1:0] west_timeout;
  logic [CAP_W-1:0] west_cap_bytes;
  logic [CAP_W-1:0] west_cap_segs;
  logic east_merge_en;
  logic east_age_en;
  logic [TIMEOUT_W-1:0] east_timeout;
  logic [CAP_W-1:0] east_cap_bytes;
  logic [CAP_W-1:0] east_cap_segs;

  // Configuration bus
  logic cfg_valid;
  logic [1:0] cfg_addr;
  logic [15:0] cfg_data;
  logic east_cfg_valid;
  logic [1:0] east_cfg_addr;
  logic [15:0] east_cfg_data;

  // Control crossings
  logic cfg_req;
  logic cfg_ack;
  logic [1:0] cfg_held_ctrl;
  logic [TIMEOUT_W-1:0] cfg_held_timeout;
  logic [CAP_W-1:0] cfg_held_cap_bytes;
  logic [CAP_W-1:0] cfg_held_cap_segs;
  logic core_active;
  logic snap_req;
  logic snap_ack;
  logic [8*32-1:0] snap_counters;

  // Counter events
  logic cnt_rx_frame;
  logic cnt_dropped;
  logic cnt_unparsed;
  logic cnt_record;
  logic cnt_merged;
  logic cnt_group_closed;
  logic cnt_aging_close;
  logic cnt_verdict_error;

  // Memory BIST
  logic bist_run;
  logic bist_run_request;
  logic [4:0] engine_done;
  logic [4:0] engine_fail;
  logic [4:0] status_done;
  logic [4:0] status_fail;

  // Resets
  rsc_rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .rst_out_n(core_rst_sync_n)
  );

  rsc_rst_sync u_fab_rst_sync (
    .clk(fab_clk),
    .rst_in_n(fab_rst_n),
    .rst_out_n(fab_rst_sync_n)
  );

  // One flop per lane, so that each copy can be placed beside its lane. It
  // clears with the synchronizer, like the synchronizer's own flops, so that a
  // lane enters reset at once and leaves it one cycle after the top.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_rst
    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        lane_rst_n[l] <= 1'b0;
      end else begin
        lane_rst_n[l] <= 1'b1;
      end
    end
  end

  assign test_en = scan_en | test_mode;

  // Port gating by the asynchronously asserted resets
  assign rx_tready = walker_rx_tready & core_rst_sync_n;
  assign dma_pld_tvalid = builder_pld_tvalid & core_rst_sync_n;
  assign dma_dsc_tvalid = builder_dsc_tvalid & core_rst_sync_n;
  assign ahb_hresp = 1'b0;

  // Header walker
  rsc_walker u_walker (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_en(test_en),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tvalid(rx_tvalid),
    .rx_tready(walker_rx_tready),
    .ring_wr_en(ring_wr_en),
    .ring_wr_addr(ring_wr_addr),
    .ring_wr_data(ring_wr_data),
    .ring_rd_ptr(ring_rd_ptr),
    .fq_almost_full(fq_almost_full),
    .fs_valid(fs_valid),
    .fs_ready(fs_ready),
    .fs_parsed(fs_parsed),
    .fs_handle(fs_handle),
    .fs_end_addr(fs_end_addr),
    .fs_last_bytes(fs_last_bytes),
    .fs_pld_offset(fs_pld_offset),
    .fs_record(fs_record),
    .fs_outer_src(fs_outer_src),
    .fs_outer_dst(fs_outer_dst),
    .fs_outer_sport(fs_outer_sport),
    .fs_vni(fs_vni),
    .cnt_rx_frame(cnt_rx_frame),
    .cnt_dropped(cnt_dropped),
    .cnt_unparsed(cnt_unparsed)
  );

  // Distributor
  rsc_distributor u_distributor (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_en(test_en),
    .fs_valid(fs_valid),
    .fs_ready(fs_ready),
    .fs_parsed(fs_parsed),
    .fs_handle(fs_handle),
    .fs_end_addr(fs_end_addr),
    .fs_last_bytes(fs_last_bytes),
    .fs_pld_offset(fs_pld_offset),
    .fs_record(fs_record),
    .fs_outer_src(fs_outer_src),
    .fs_outer_dst(fs_outer_dst),
    .fs_outer_sport(fs_outer_sport),
    .fs_vni(fs_vni),
    .fq_push(fq_push),
    .fq_handle(fq_handle),
    .fq_end_addr(fq_end_addr),
    .fq_last_bytes(fq_last_bytes),
    .fq_pld_offset(fq_pld_offset),
    .fq_has_lane(fq_has_lane),
    .fq_lane(fq_lane),
    .west_half_valid(west_half_valid),
    .west_half_lane(west_half_lane),
    .west_half_data(west_half_data),
    .west_lane_ready(west_lane_ready),
    .east_half_valid(east_half_valid),
    .east_half_lane(east_half_lane),
    .east_half_data(east_half_data),
    .east_lane_ready(east_lane_ready),
    .cnt_record(cnt_record)
  );

  // Link blocks, lanes 0 and 1 on the west side, 2 and 3 on the east
  rsc_link u_link_west (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_en(test_en),
    .half_valid(west_half_valid),
    .half_lane(west_half_lane),
    .half_data(west_half_data),
    .lane_ready(west_lane_ready),
    .lane0_meta_valid(meta_valid[0]),
    .lane0_meta_data(meta_data[0]),
    .lane0_meta_credit(meta_credit[0]),
    .lane0_vrd_valid(vrd_valid[0]),
    .lane0_vrd_data(vrd_data[0]),
    .lane0_vrd_credit(vrd_credit[0]),
    .lane1_meta_valid(meta_valid[1]),
    .lane1_meta_data(meta_data[1]),
    .lane1_meta_credit(meta_credit[1]),
    .lane1_vrd_valid(vrd_valid[1]),
    .lane1_vrd_data(vrd_data[1]),
    .lane1_vrd_credit(vrd_credit[1]),
    .vrd_valid(west_vrd_valid),
    .vrd_lane(west_vrd_lane),
    .vrd_data(west_vrd_data),
    .vrd_credit(west_vrd_credit),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_merge_en(west_merge_en),
    .cfg_age_en(west_age_en),
    .cfg_timeout(west_timeout),
    .cfg_cap_bytes(west_cap_bytes),
    .cfg_cap_segs(west_cap_segs)
  );

  // The bus crosses the core and the east staging pair, about 300 um, so it takes one register on the way.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      east_cfg_valid <= 1'b0;
    end else begin
      east_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    east_cfg_addr <= cfg_addr;
    east_cfg_data <= cfg_data;
  end

  rsc_link u_link_east (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_en(test_en),
    .half_valid(east_half_valid),
    .half_lane(east_half_lane),
    .half_data(east_half_data),
    .lane_ready(east_lane_ready),
    .lane0_meta_valid(meta_valid[2]),
    .lane0_meta_data(meta_data[2]),
    .lane0_meta_credit(meta_credit[2]),
    .lane0_vrd_valid(vrd_valid[2]),
    .lane0_vrd_data(vrd_data[2]),
    .lane0_vrd_credit(vrd_credit[2]),
    .lane1_meta_valid(meta_valid[3]),
    .lane1_meta_data(meta_data[3]),
    .lane1_meta_credit(meta_credit[3]),
    .lane1_vrd_valid(vrd_valid[3]),
    .lane1_vrd_data(vrd_data[3]),
    .lane1_vrd_credit(vrd_credit[3]),
    .vrd_valid(east_vrd_valid),
    .vrd_lane(east_vrd_lane),
    .vrd_data(east_vrd_data),
    .vrd_credit(east_vrd_credit),
    .cfg_valid(east_cfg_valid),
    .cfg_addr(east_cfg_addr),
    .cfg_data(east_cfg_data),
    .cfg_merge_en(east_merge_en),
    .cfg_age_en(east_age_en),
    .cfg_timeout(east_timeout),
    .cfg_cap_bytes(east_cap_bytes),
    .cfg_cap_segs(east_cap_segs)
  );

  // Staging ring and its BIST engine
  rsc_staging u_staging (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .wr_en(ring_wr_en),
    .wr_addr(ring_wr_addr),
    .wr_data(ring_wr_data),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_grant(rd_grant),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .bist_run(bist_run),
    .bist_done(engine_done[4]),
    .bist_fail(engine_fail[4]),
    .test_en(test_en)
  );

  // Descriptor builder
  rsc_builder u_builder (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_en(test_en),
    .fq_push(fq_push),
    .fq_handle(fq_handle),
    .fq_end_addr(fq_end_addr),
    .fq_last_bytes(fq_last_bytes),
    .fq_pld_offset(fq_pld_offset),
    .fq_has_lane(fq_has_lane),
    .fq_lane(fq_lane),
    .fq_almost_full(fq_almost_full),
    .west_vrd_valid(west_vrd_valid),
    .west_vrd_lane(west_vrd_lane),
    .west_vrd_data(west_vrd_data),
    .west_vrd_credit(west_vrd_credit),
    .east_vrd_valid(east_vrd_valid),
    .east_vrd_lane(east_vrd_lane),
    .east_vrd_data(east_vrd_data),
    .east_vrd_credit(east_vrd_credit),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_grant(rd_grant),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .ring_rd_ptr(ring_rd_ptr),
    .dma_pld_tdata(dma_pld_tdata),
    .dma_pld_tkeep(dma_pld_tkeep),
    .dma_pld_tlast(dma_pld_tlast),
    .dma_pld_tuser(dma_pld_tuser),
    .dma_pld_tvalid(builder_pld_tvalid),
    .dma_pld_tready(dma_pld_tready),
    .dma_dsc_tdata(dma_dsc_tdata),
    .dma_dsc_tlast(dma_dsc_tlast),
    .dma_dsc_tvalid(builder_dsc_tvalid),
    .dma_dsc_tready(dma_dsc_tready),
    .cnt_merged(cnt_merged),
    .cnt_group_closed(cnt_group_closed),
    .cnt_aging_close(cnt_aging_close),
    .cnt_verdict_error(cnt_verdict_error)
  );

  // Lanes
  rsc_lane u_lane0 (
    .core_clk(core_clk),
    .lane_rst_n(lane_rst_n[0]),
    .meta_valid(meta_valid[0]),
    .meta_data(meta_data[0]),
    .meta_credit(meta_credit[0]),
    .vrd_valid(vrd_valid[0]),
    .vrd_data(vrd_data[0]),
    .vrd_credit(vrd_credit[0]),
    .cfg_merge_en(west_merge_en),
    .cfg_age_en(west_age_en),
    .cfg_timeout(west_timeout),
    .cfg_cap_bytes(west_cap_bytes),
    .cfg_cap_segs(west_cap_segs),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .bist_start(bist_run),
    .bist_done(engine_done[0]),
    .bist_fail(engine_fail[0])
  );

  rsc_lane u_lane1 (
    .core_clk(core_clk),
    .lane_rst_n(lane_rst_n[1]),
    .meta_valid(meta_valid[1]),
    .meta_data(meta_data[1]),
    .meta_credit(meta_credit[1]),
    .vrd_valid(vrd_valid[1]),
    .vrd_data(vrd_data[1]),
    .vrd_credit(vrd_credit[1]),
    .cfg_merge_en(west_merge_en),
    .cfg_age_en(west_age_en),
    .cfg_timeout(west_timeout),
    .cfg_cap_bytes(west_cap_bytes),
    .cfg_cap_segs(west_cap_segs),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .bist_start(bist_run),
    .bist_done(engine_done[1]),
    .bist_fail(engine_fail[1])
  );

  rsc_lane u_lane2 (
    .core_clk(core_clk),
    .lane_rst_n(lane_rst_n[2]),
    .meta_valid(meta_valid[2]),
    .meta_data(meta_data[2]),
    .meta_credit(meta_credit[2]),
    .vrd_valid(vrd_valid[2]),
    .vrd_data(vrd_data[2]),
    .vrd_credit(vrd_credit[2]),
    .cfg_merge_en(east_merge_en),
    .cfg_age_en(east_age_en),
    .cfg_timeout(east_timeout),
    .cfg_cap_bytes(east_cap_bytes),
    .cfg_cap_segs(east_cap_segs),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .bist_start(bist_run),
    .bist_done(engine_done[2]),
    .bist_fail(engine_fail[2])
  );

  rsc_lane u_lane3 (
    .core_clk(core_clk),
    .lane_rst_n(lane_rst_n[3]),
    .meta_valid(meta_valid[3]),
    .meta_data(meta_data[3]),
    .meta_credit(meta_credit[3]),
    .vrd_valid(vrd_valid[3]),
    .vrd_data(vrd_data[3]),
    .vrd_credit(vrd_credit[3]),
    .cfg_merge_en(east_merge_en),
    .cfg_age_en(east_age_en),
    .cfg_timeout(east_timeout),
    .cfg_cap_bytes(east_cap_bytes),
    .cfg_cap_segs(east_cap_segs),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .bist_start(bist_run),
    .bist_done(engine_done[3]),
    .bist_fail(engine_fail[3])
  );

  // The top's own chains are stitched in the layout flow.
  assign scan_out[23:16] = '0;

  // Control
  rsc_ctrl_fab u_ctrl_fab (
    .fab_clk(fab_clk),
    .rst_n(fab_rst_sync_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_held_ctrl(cfg_held_ctrl),
    .cfg_held_timeout(cfg_held_timeout),
    .cfg_held_cap_bytes(cfg_held_cap_bytes),
    .cfg_held_cap_segs(cfg_held_cap_segs),
    .core_active(core_active),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_counters(snap_counters)
  );

  rsc_ctrl_core u_ctrl_core (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_held_ctrl(cfg_held_ctrl),
    .cfg_held_timeout(cfg_held_timeout),
    .cfg_held_cap_bytes(cfg_held_cap_bytes),
    .cfg_held_cap_segs(cfg_held_cap_segs),
    .core_active(core_active),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_counters(snap_counters),
    .cnt_rx_frame(cnt_rx_frame),
    .cnt_dropped(cnt_dropped),
    .cnt_unparsed(cnt_unparsed),
    .cnt_record(cnt_record),
    .cnt_merged(cnt_merged),
    .cnt_group_closed(cnt_group_closed),
    .cnt_aging_close(cnt_aging_close),
    .cnt_verdict_error(cnt_verdict_error),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // Test access port and memory BIST control
  rsc_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_run_request(bist_run_request),
    .bist_done(status_done),
    .bist_fail(status_fail)
  );

  rsc_bist_ctrl u_bist_ctrl (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .bist_run(bist_run),
    .engine_done(engine_done),
    .engine_fail(engine_fail),
    .tck(tck),
    .trst_n(trst_n),
    .run_request(bist_run_request),
    .status_done(status_done),
    .status_fail(status_fail)
  );

endmodule
