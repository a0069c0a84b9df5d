// Staging ring of 512 beats in two banks of four 256 x 128 SRAMs, bank = address bit 0 and
// row = address bits [8:1], with macro k of each bank holding beat bits [128k+127:128k].
// The walker's write always goes, and a read of the bank being written waits (rd_grant low),
// after which the two alternate banks. Read data is registered once beside each macro pair, so
// rd_valid and rd_data come two cycles after rd_grant. One March C- engine tests all eight
// macros at the same address while bist_run is high, and no read is granted meanwhile.
module rsc_staging
  import rsc_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic wr_en,
  input  logic [HANDLE_W-1:0] wr_addr,
  input  logic [BEAT_W-1:0] wr_data,

  input  logic rd_req,
  input  logic [HANDLE_W-1:0] rd_addr,
  output logic rd_grant,
  output logic rd_valid,
  output logic [BEAT_W-1:0] rd_data,

  input  logic bist_run,
  output logic bist_done,
  output logic bist_fail
);

  localparam int BANKS = 2;
  localparam int SLICES = 4;
  localparam int SLICE_W = BEAT_W / SLICES;
  localparam int ROW_W = HANDLE_W - 1;

  logic bist_active;
  logic bist_read;
  logic bist_write;
  logic [ROW_W-1:0] bist_addr;
  logic [SLICE_W-1:0] bist_wdata;
  logic [BANKS*SLICES*SLICE_W-1:0] bist_rdata;

  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_ce;
  logic [ROW_W-1:0] bank_row [BANKS];

  logic read_pending;
  logic read_bank;

  // Bank arbitration
  assign rd_grant = rd_req && !(wr_en && wr_addr[0] == rd_addr[0]) && !bist_active;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_control
    assign bank_write[b] = wr_en && wr_addr[0] == 1'(b);
    assign bank_read[b] = rd_grant && rd_addr[0] == 1'(b);
    assign bank_ce[b] = bank_write[b] || bank_read[b];
    assign bank_row[b] = bank_write[b] ? wr_addr[HANDLE_W-1:1] : rd_addr[HANDLE_W-1:1];
  end

  // Read pipeline
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_pending <= rd_grant;
      rd_valid <= read_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank <= rd_addr[0];
  end

  // Macro pairs, one slice of the beat each
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [SLICE_W-1:0] bank_rdata [BANKS];
    logic [SLICE_W-1:0] read_word;
    logic slice_clk;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      rsc_ram_sp_256x128 u_ram (
        .clk(core_clk),
        .ce(bank_ce[b]),
        .we(bank_write[b]),
        .addr(bank_row[b]),
        .wdata(wr_data[k*SLICE_W +: SLICE_W]),
        .rdata(bank_rdata[b]),
        .bist_active(bist_active),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata)
      );

      assign bist_rdata[(2*k+b)*SLICE_W +: SLICE_W] = bank_rdata[b];
    end

    rsc_clock_gate u_read_gate (
      .clk(core_clk),
      .en(read_pending),
      .test_en(test_en),
      .gclk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      read_word <= read_bank ? bank_rdata[1] : bank_rdata[0];
    end

    assign rd_data[k*SLICE_W +: SLICE_W] = read_word;
  end

  // Memory test
  rsc_bist_march #(
    .ADDR_W(ROW_W),
    .DATA_W(SLICE_W),
    .MACROS(BANKS*SLICES)
  ) u_bist (
    .clk(core_clk),
    .rst_n(rst_n),
    .run(bist_run),
    .active(bist_active),
    .done(bist_done),
    .fail(bist_fail),
    .mem_read(bist_read),
    .mem_write(bist_write),
    .mem_addr(bist_addr),
    .mem_wdata(bist_wdata),
    .mem_rdata(bist_rdata)
  );

endmodule
