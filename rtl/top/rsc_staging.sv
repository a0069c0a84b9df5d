// Staging ring of 512 beats in two banks of four 256 x 128 SRAMs, bank = address bit 0 and
// row = address bits [8:1], with macro k of each bank holding beat bits [128k+127:128k].
// The builder's read goes first, and a beat that finds its bank being read waits in a one-beat
// write holding register until the next cycle, when the read has moved to the other bank. A read
// waits only when both the held beat and the arriving beat are in its bank, which takes a
// rewind of the write address after a dropped frame. Read data is registered once beside each
// macro pair, so rd_valid and rd_data come two cycles after rd_grant. One March C- engine tests
// all eight macros at the same address while bist_run is high, and no read is granted meanwhile.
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

  logic [BEAT_W-1:0] bank_wdata [BANKS];

  logic held_valid;
  logic [HANDLE_W-1:0] held_addr;
  logic [BEAT_W-1:0] held_data;
  logic held_blocked;
  logic held_write;
  logic held_load;
  logic held_clk;
  logic direct_write;

  logic read_pending;
  logic read_bank;

  // Bank arbitration. The held beat and the arriving beat both in the read's bank can only
  // follow a rewind, and then the held beat is written first to keep the writes in order.
  assign held_blocked = held_valid && wr_en && held_addr[0] == rd_addr[0] && wr_addr[0] == rd_addr[0];
  assign rd_grant = rd_req && !held_blocked && !bist_active;

  assign held_write = held_valid && !(rd_grant && held_addr[0] == rd_addr[0]);
  assign direct_write = wr_en && !(rd_grant && wr_addr[0] == rd_addr[0])
                     && !(held_write && wr_addr[0] == held_addr[0]);
  assign held_load = wr_en && !direct_write;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_control
    logic held_here;

    assign held_here = held_valid && held_addr[0] == 1'(b);
    assign bank_read[b] = rd_grant && rd_addr[0] == 1'(b);
    assign bank_write[b] = (held_write && held_here) || (direct_write && wr_addr[0] == 1'(b));
    assign bank_ce[b] = bank_write[b] || bank_read[b];
    assign bank_row[b] = bank_read[b] ? rd_addr[HANDLE_W-1:1]
                       : held_here ? held_addr[HANDLE_W-1:1] : wr_addr[HANDLE_W-1:1];
    assign bank_wdata[b] = held_here ? held_data : wr_data;
  end

  // Write holding register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_load || (held_valid && !held_write);
    end
  end

  rsc_clock_gate u_held_gate (
    .clk(core_clk),
    .en(held_load),
    .test_en(test_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_addr <= wr_addr;
    held_data <= wr_data;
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
        .wdata(bank_wdata[b][k*SLICE_W +: SLICE_W]),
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

  held_beat_written_next: assert property (@(posedge core_clk) disable iff (!rst_n)
    held_valid && !held_write |=> !held_valid || held_write);
  read_not_held: assert property (@(posedge core_clk) disable iff (!rst_n)
    rd_grant && held_valid |-> held_addr != rd_addr);
  write_placed: assert property (@(posedge core_clk) disable iff (!rst_n)
    held_load |-> !held_valid || held_write);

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
