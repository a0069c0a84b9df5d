// Four-state reset check of the Mirid-RSC top
`timescale 1ns / 1ps

module xcheck_tb;

  import rsc_pkg::*;

  localparam real CORE_PERIOD = 1.0;
  localparam real FAB_PERIOD = 2.0;
  localparam real TCK_PERIOD = 10.0;
  localparam int REPORT_LIMIT = 10;

  // Run settings
  string case_name = "resets";
  int check_cycles = 3000;
  int frame_cycles = 400;
  bit tck_stopped;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  logic trst_n;

  // Inputs at their idle values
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
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;

  // Outputs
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

  // Control outputs, sampled between clock edges
  localparam int OUTPUTS = 8;
  string output_names [OUTPUTS] = '{"rx_tready", "dma_pld_tvalid", "dma_pld_tlast", "dma_dsc_tvalid",
                                    "dma_dsc_tlast", "ahb_hreadyout", "ahb_hresp", "tdo"};
  logic [OUTPUTS-1:0] controls;
  assign controls = {tdo, ahb_hresp, ahb_hreadyout, dma_dsc_tlast, dma_dsc_tvalid, dma_pld_tlast,
                     dma_pld_tvalid, rx_tready};

  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int failures;
  int checked_cycles;
  bit checking;
  bit idle;

  // The slave's data-phase flag loads at the first fab_clk edge
  int fab_edges;
  always @(posedge fab_clk) fab_edges++;

  task automatic fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("%0.1f ns: %s", $realtime, message);
    end
  endtask

  // The offset keeps the sample points clear of every clock edge.
  always @(posedge core_clk) begin
    #(CORE_PERIOD / 10.0);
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
    end
    if (checking && idle && rx_tready !== 1'b1) begin
      fail($sformatf("rx_tready is %b while idle", rx_tready));
    end
    if (!core_rst_n && (rx_tready !== 1'b0 || dma_pld_tvalid !== 1'b0 || dma_dsc_tvalid !== 1'b0)) begin
      fail($sformatf("rx_tready %b, dma_pld_tvalid %b, dma_dsc_tvalid %b in core reset",
                     rx_tready, dma_pld_tvalid, dma_dsc_tvalid));
    end
    if (!fab_rst_n && fab_edges > 0 && ahb_hreadyout !== 1'b1) begin
      fail($sformatf("ahb_hreadyout %b in fabric reset with the bus idle", ahb_hreadyout));
    end
  end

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
    if (!tck_stopped) begin
      forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end
  end

  // Resets for their minimum lengths. They fall from X at time 0, so that
  // the asynchronous resets see an edge as they would at power-up.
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
        if (tck_stopped) begin
          #(2.0 * TCK_PERIOD);
        end else begin
          repeat (2) @(posedge tck);
          #(CORE_PERIOD * 0.3);
        end
        trst_n = 1'b1;
      end
    join
  endtask

  // One-beat frames: the first after a core reset is discarded, the second
  // must leave on the payload stream, which it cannot while BIST holds the ring.
  task automatic send_frame();
    @(posedge core_clk);
    #(CORE_PERIOD * 0.2);
    rx_tkeep = '1;
    rx_tlast = 1'b1;
    rx_tvalid = 1'b1;
    do begin
      @(posedge core_clk);
    end while (rx_tready !== 1'b1);
    #(CORE_PERIOD * 0.2);
    rx_tkeep = '0;
    rx_tlast = 1'b0;
    rx_tvalid = 1'b0;
  endtask

  int frames_out;
  always @(posedge core_clk) begin
    if (dma_pld_tvalid === 1'b1 && dma_pld_tready === 1'b1 && dma_pld_tlast === 1'b1) begin
      frames_out++;
    end
  end

  initial begin : run
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cycles=%d", check_cycles));
    if (case_name == "tck_stopped") begin
      tck_stopped = 1'b1;
      test_mode = 1'b1;
    end else if (case_name != "resets") begin
      $display("XCHECK FAIL unknown case %s", case_name);
      $fatal(1, "unknown case");
    end

    apply_resets();
    checking = 1'b1;

    // Idle, ready for the next frame throughout
    idle = 1'b1;
    repeat (check_cycles) @(posedge core_clk);
    idle = 1'b0;

    // Traffic through the ring
    send_frame();
    send_frame();
    repeat (frame_cycles) @(posedge core_clk);
    if (frames_out != 1) begin
      fail($sformatf("%0d frames left on dma_pld, not 1", frames_out));
    end
    if (rx_tready !== 1'b1) begin
      fail($sformatf("rx_tready is %b after the frames", rx_tready));
    end

    // Verdict
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] > 0) begin
        failures++;
        $display("%s unknown in %0d of %0d cycles, first at %0.1f ns", output_names[i], unknown_samples[i],
                 checked_cycles, first_unknown[i]);
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS mirid_rsc %s: %0d cycles after reset, no unknown control output", case_name,
               checked_cycles);
    end else begin
      $display("XCHECK FAIL mirid_rsc %s: %0d failures", case_name, failures);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
