// Running sum of the TCP payload as big-endian 16-bit words, two stages per beat. The first
// stage adds each quarter of the beat over the payload bytes marked for it at the input; the
// second adds the quarters to the frame's sum. The sum stays binary, 29 bits for 256 beats, and
// is folded to 16 bits once per frame after the last beat.
module rsc_walker_payload
  import rsc_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic beat_advance,
  input  logic beat_first,
  input  logic [BEAT_W-1:0] beat_data,
  input  logic [KEEP_W-1:0] beat_payload,
  output logic [28:0] payload_total
);

  localparam int WORDS = BEAT_W / 16;
  localparam int QUARTER = WORDS / 4;

  logic [15:0] words [WORDS];
  logic [18:0] quarter_sum [4];

  logic [18:0] quarter [4];
  logic quarter_valid;
  logic quarter_clear;
  logic quarter_clock;

  // Payload words, an odd last byte padded with zero
  for (genvar w = 0; w < WORDS; w++) begin : word
    assign words[w] = {beat_data[16*w +: 8] & {8{beat_payload[2*w]}},
                       beat_data[16*w+8 +: 8] & {8{beat_payload[2*w+1]}}};
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_sum[q] = '0;
      for (int w = 0; w < QUARTER; w++) begin
        quarter_sum[q] = quarter_sum[q] + 19'(words[QUARTER*q+w]);
      end
    end
  end

  // Stage 1 register
  rsc_clock_gate u_quarter_gate (
    .clk(core_clk),
    .en(beat_advance),
    .test_en(test_en),
    .gclk(quarter_clock)
  );

  always_ff @(posedge quarter_clock) begin
    quarter <= quarter_sum;
    quarter_clear <= beat_first;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= beat_advance;
    end
  end

  // Stage 2, into the frame's sum
  always_ff @(posedge core_clk) begin
    if (quarter_valid) begin
      payload_total <= (quarter_clear ? 29'd0 : payload_total) + 29'(quarter[0]) + 29'(quarter[1])
                     + 29'(quarter[2]) + 29'(quarter[3]);
    end
  end

endmodule
