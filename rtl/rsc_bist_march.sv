// March C- memory test engine shared by the lanes and the staging buffer.
// A rise of run starts the six march elements over every address of all
// macros at once, with one read or one write per cycle. Read data is checked
// the cycle after the read against the all-zero or all-one word, folded into
// one mismatch bit per macro, and that register feeds the sticky fail a cycle
// later, so done rises together with the final fail value.
module rsc_bist_march
  import rsc_pkg::*;
#(
  parameter int ADDR_W = 7,
  parameter int DATA_W = 64,
  parameter int MACROS = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  output logic active,
  output logic done,
  output logic fail,
  output logic mem_read,
  output logic mem_write,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [DATA_W-1:0] mem_wdata,
  input  logic [MACROS*DATA_W-1:0] mem_rdata
);

  // March elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic run_q;
  logic start;
  logic [2:0] element;
  logic [ADDR_W-1:0] address;
  logic write_phase;
  logic has_read;
  logic has_write;
  logic descending;
  logic address_done;
  logic last_address;
  logic next_descending;
  logic check;
  logic write_one;
  logic expect_one;
  logic check_expect;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] mismatch_q;
  logic finish;
  logic finish_q;
  logic finish_qq;

  // Run edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  assign start = run & ~run_q;

  // Element decode
  assign has_read = (element != UP_W0);
  assign has_write = (element != UP_R0);
  assign descending = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
  assign next_descending = (element == UP_R1_W0) || (element == DOWN_R0_W1);
  assign address_done = write_phase || !has_read || !has_write;
  assign last_address = descending ? (address == '0) : (address == '1);
  assign finish = active && address_done && last_address && (element == UP_R0);

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      active <= 1'b0;
      element <= UP_W0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      element <= UP_W0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (active) begin
      write_phase <= has_read && has_write && !write_phase;

      if (address_done) begin
        if (last_address) begin
          active <= (element != UP_R0);
          element <= element + 3'd1;
          address <= next_descending ? '1 : '0;
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // Memory side
  assign mem_read = active && has_read && !write_phase;
  assign mem_write = active && has_write && (write_phase || !has_read);
  assign mem_addr = address;
  assign write_one = (element == UP_R0_W1) || (element == DOWN_R0_W1);
  assign expect_one = (element == UP_R1_W0) || (element == DOWN_R1_W0);
  assign mem_wdata = {DATA_W{write_one}};

  // Compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      check <= 1'b0;
    end else begin
      check <= mem_read;
    end
  end

  always_ff @(posedge clk) begin
    check_expect <= expect_one;
  end

  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    logic [DATA_W-1:0] word;

    assign word = mem_rdata[k*DATA_W +: DATA_W];
    assign mismatch[k] = check && (check_expect ? !(&word) : |word);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      mismatch_q <= '0;
      finish_q <= 1'b0;
      finish_qq <= 1'b0;
    end else begin
      mismatch_q <= mismatch;
      finish_q <= finish;
      finish_qq <= finish_q;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (|mismatch_q) begin
      fail <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run || start) begin
      done <= 1'b0;
    end else if (finish_qq) begin
      done <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(mem_read && mem_write));

endmodule
