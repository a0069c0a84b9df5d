// Share of a run of flow key bytes in the key's CRC-32 (IEEE 802.3, reflected), as XOR trees
module rsc_crc_partial #(
  parameter int KEY_BYTES = 73,
  parameter int FIRST_BYTE = 0,
  parameter int BYTES = 32,
  parameter bit WITH_CONSTANT = 1'b1
) (
  input  logic [8*BYTES-1:0] bytes,
  output logic [31:0] partial
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;
  localparam int MESSAGE_BITS = 8 * KEY_BYTES;

  function automatic logic [31:0] step(input logic [31:0] state);
    return (state >> 1) ^ (state[0] ? POLY : 32'd0);
  endfunction

  // Bit b of key byte i is message bit 8i + b, and it flips the final register by
  // step applied (MESSAGE_BITS - 1 - 8i - b) times to POLY. The first byte sits at the top of bytes.
  function automatic logic [8*BYTES-1:0] mask_of(input logic [4:0] out_bit);
    logic [31:0] column;
    logic [8*BYTES-1:0] mask;
    column = POLY;
    mask = '0;
    for (int t = MESSAGE_BITS - 1; t >= 0; t--) begin
      if (t >= 8 * FIRST_BYTE && t < 8 * (FIRST_BYTE + BYTES)) begin
        mask[8 * (BYTES - 1 - (t / 8 - FIRST_BYTE)) + t % 8] = column[out_bit];
      end
      column = step(column);
    end
    return mask;
  endfunction

  // Initial value carried through the whole key, then the final inversion
  function automatic logic [31:0] constant_part();
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int t = 0; t < MESSAGE_BITS; t++) begin
      state = step(state);
    end
    return ~state;
  endfunction

  localparam logic [31:0] CONSTANT = WITH_CONSTANT ? constant_part() : 32'd0;

  for (genvar j = 0; j < 32; j++) begin : out_bit
    localparam logic [8*BYTES-1:0] MASK = mask_of(5'(j));

    assign partial[j] = CONSTANT[j] ^ (^(bytes & MASK));
  end

endmodule
