// Header fields of the frame being parsed. Beat 0 gives the outer headers, beat 1 is kept in
// part, and when beat 2 arrives the inner headers are cut from beats 1 and 2 after one shift by
// the Geneve option length, so the wide field multiplexers act once per frame into registers.
// The checks that need only field values are made here; the length checks wait for tlast.
module rsc_walker_header
  import rsc_pkg::*;
(
  input  logic core_clk,
  input  logic test_en,
  input  logic [BEAT_W-1:0] beat_data,
  input  logic capture_outer,
  input  logic capture_tunnel,
  input  logic capture_inner,

  output logic outer_ok,
  output logic [1:0] option_words,
  output logic [15:0] outer_length,
  output logic [127:0] outer_src,
  output logic [127:0] outer_dst,
  output logic [15:0] outer_sport,

  output logic inner_ok,
  output logic timestamp_ok,
  output logic [23:0] vni,
  output logic [15:0] inner_length,
  output logic [127:0] inner_src,
  output logic [127:0] inner_dst,
  output logic [15:0] tcp_sport,
  output logic [15:0] tcp_dport,
  output logic [31:0] tcp_seq,
  output logic [31:0] tcp_ack,
  output logic [7:0] tcp_offset,
  output logic [7:0] tcp_flags,
  output logic [15:0] tcp_window,
  output logic [15:0] tcp_checksum,
  output logic [15:0] tcp_urgent,
  output logic [31:0] tcp_tsval,
  output logic [31:0] tcp_tsecr
);

  localparam int SPAN_BYTES = 82;
  localparam int ALIGNED_BYTES = 74;

  localparam logic [15:0] ETHERTYPE_IPV6 = 16'h86DD;
  localparam logic [15:0] PORT_VXLAN = 16'd4789;
  localparam logic [15:0] PORT_GENEVE = 16'd6081;
  localparam logic [15:0] PROTOCOL_ETHERNET = 16'h6558;
  localparam logic [31:0] TIMESTAMP_LAYOUT = 32'h0101_080A;

  // Big-endian field of count bytes at byte first, where byte 0 is bits [7:0]
  function automatic logic [127:0] field(input logic [8*SPAN_BYTES-1:0] bytes, input int first,
                                         input int count);
    logic [127:0] value;
    value = '0;
    for (int i = 0; i < count; i++) begin
      value = {value[119:0], bytes[8*(first+i) +: 8]};
    end
    return value;
  endfunction

  logic [8*SPAN_BYTES-1:0] beat_bytes;
  logic [15:0] ethertype;
  logic [3:0] ip_version;
  logic [7:0] next_header;
  logic [15:0] udp_dport;
  logic [7:0] tunnel_flags;
  logic geneve_critical;
  logic vxlan_ok;
  logic geneve_ok;
  logic geneve;
  logic outer_clock;

  logic [39:0] tunnel_bytes;
  logic [8*46-1:0] inner_low;
  logic tunnel_clock;

  logic [8*SPAN_BYTES-1:0] window;
  logic [8*ALIGNED_BYTES-1:0] aligned;
  logic [8*SPAN_BYTES-1:0] aligned_bytes;
  logic [15:0] inner_ethertype;
  logic [3:0] inner_version;
  logic [7:0] inner_next_header;
  logic [15:0] payload_length;
  logic [7:0] offset_byte;
  logic [31:0] options;
  logic [15:0] protocol;
  logic inner_clock;

  // Outer headers from beat 0
  assign beat_bytes = {{(8*SPAN_BYTES-BEAT_W){1'b0}}, beat_data};
  assign ethertype = 16'(field(beat_bytes, 12, 2));
  assign ip_version = beat_data[8*14+4 +: 4];
  assign next_header = beat_data[8*20 +: 8];
  assign udp_dport = 16'(field(beat_bytes, 56, 2));
  assign tunnel_flags = beat_data[8*62 +: 8];
  assign geneve_critical = beat_data[8*63+7];

  assign vxlan_ok = udp_dport == PORT_VXLAN && tunnel_flags == 8'h08;
  assign geneve_ok = udp_dport == PORT_GENEVE && tunnel_flags[7:6] == 2'd0
                  && tunnel_flags[5:0] <= 6'd2 && !geneve_critical;

  rsc_clock_gate u_outer_gate (
    .clk(core_clk),
    .en(capture_outer),
    .test_en(test_en),
    .gclk(outer_clock)
  );

  always_ff @(posedge outer_clock) begin
    outer_ok <= ethertype == ETHERTYPE_IPV6 && ip_version == 4'd6 && next_header == 8'd17
             && (vxlan_ok || geneve_ok);
    geneve <= udp_dport == PORT_GENEVE;
    option_words <= geneve_ok ? tunnel_flags[1:0] : 2'd0;
    outer_length <= 16'(field(beat_bytes, 18, 2));
    outer_src <= field(beat_bytes, 22, 16);
    outer_dst <= field(beat_bytes, 38, 16);
    outer_sport <= 16'(field(beat_bytes, 54, 2));
  end

  // Tunnel header tail (bytes 64 to 68) and bytes 82 to 127 of beat 1
  rsc_clock_gate u_tunnel_gate (
    .clk(core_clk),
    .en(capture_tunnel),
    .test_en(test_en),
    .gclk(tunnel_clock)
  );

  always_ff @(posedge tunnel_clock) begin
    tunnel_bytes <= beat_data[39:0];
    inner_low <= beat_data[BEAT_W-1:8*18];
  end

  // Bytes 82 to 163, shifted so that the inner headers sit where they are without options
  assign window = {beat_data[8*36-1:0], inner_low};

  always_comb begin
    case (option_words)
      2'd1: aligned = window[32 +: 8*ALIGNED_BYTES];
      2'd2: aligned = window[64 +: 8*ALIGNED_BYTES];
      default: aligned = window[0 +: 8*ALIGNED_BYTES];
    endcase
  end

  // Offsets below are from byte 82 of a frame without options
  assign aligned_bytes = {{(8*(SPAN_BYTES-ALIGNED_BYTES)){1'b0}}, aligned};
  assign inner_ethertype = 16'(field(aligned_bytes, 0, 2));
  assign inner_version = aligned[8*2+4 +: 4];
  assign payload_length = 16'(field(aligned_bytes, 6, 2));
  assign inner_next_header = aligned[8*8 +: 8];
  assign offset_byte = aligned[8*54 +: 8];
  assign options = 32'(field(aligned_bytes, 62, 4));
  assign protocol = {tunnel_bytes[7:0], tunnel_bytes[15:8]};

  rsc_clock_gate u_inner_gate (
    .clk(core_clk),
    .en(capture_inner),
    .test_en(test_en),
    .gclk(inner_clock)
  );

  always_ff @(posedge inner_clock) begin
    inner_ok <= inner_ethertype == ETHERTYPE_IPV6 && inner_version == 4'd6
             && inner_next_header == 8'd6 && payload_length != 16'd0 && offset_byte[7:4] >= 4'd5
             && (!geneve || protocol == PROTOCOL_ETHERNET);
    timestamp_ok <= offset_byte[7:4] == 4'd8 && options == TIMESTAMP_LAYOUT;
    vni <= {tunnel_bytes[23:16], tunnel_bytes[31:24], tunnel_bytes[39:32]};
    inner_length <= payload_length;
    inner_src <= field(aligned_bytes, 10, 16);
    inner_dst <= field(aligned_bytes, 26, 16);
    tcp_sport <= 16'(field(aligned_bytes, 42, 2));
    tcp_dport <= 16'(field(aligned_bytes, 44, 2));
    tcp_seq <= 32'(field(aligned_bytes, 46, 4));
    tcp_ack <= 32'(field(aligned_bytes, 50, 4));
    tcp_offset <= offset_byte;
    tcp_flags <= aligned[8*55 +: 8];
    tcp_window <= 16'(field(aligned_bytes, 56, 2));
    tcp_checksum <= 16'(field(aligned_bytes, 58, 2));
    tcp_urgent <= 16'(field(aligned_bytes, 60, 2));
    tcp_tsval <= 32'(field(aligned_bytes, 66, 4));
    tcp_tsecr <= 32'(field(aligned_bytes, 70, 4));
  end

endmodule
