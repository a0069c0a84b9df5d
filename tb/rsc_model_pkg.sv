// Reference model of Mirid-RSC with frames, parsing, flow hash, merging and the DMA expectations
package rsc_model_pkg;

  import rsc_pkg::*;

  typedef bit [7:0] bytes_t[$];

  // Configuration as the core uses it
  typedef struct packed {
    bit merge_en;
    bit age_en;
    bit [14:0] timeout;
    bit [15:0] cap_bytes;
    bit [15:0] cap_segs;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    merge_en: 1'b0,
    age_en: 1'b0,
    timeout: 15'h0100,
    cap_bytes: CAP_BYTES_MAX,
    cap_segs: 16'd64
  };

  // Header offsets and values
  localparam int OUTER_IP = 14;
  localparam int UDP = 54;
  localparam int TUNNEL = 62;
  localparam int INNER_ETHERNET = 70;
  localparam bit [15:0] ETHERTYPE_IPV6 = 16'h86DD;
  localparam bit [15:0] PORT_VXLAN = 16'd4789;
  localparam bit [15:0] PORT_GENEVE = 16'd6081;
  localparam bit [15:0] GENEVE_ETHERNET = 16'h6558;

  localparam bit [7:0] FLAGS_ACK = 8'h10;
  localparam bit [7:0] FLAGS_PSH = 8'h08;
  localparam bit [7:0] FLAGS_FIN = 8'h01;
  localparam bit [7:0] FLAGS_SYN = 8'h02;
  localparam bit [7:0] FLAGS_RST = 8'h04;
  localparam bit [7:0] FLAGS_URG = 8'h20;
  localparam bit [7:0] FLAGS_ECE = 8'h40;
  localparam bit [7:0] FLAGS_CWR = 8'h80;

  // TCP option layouts
  localparam int OPTIONS_TIMESTAMP = 0;
  localparam int OPTIONS_NONE = 1;
  localparam int OPTIONS_OTHER = 2;
  localparam int OPTIONS_LONG = 3;

  // Frame defects, each of which but the first two leaves the frame unparsed
  localparam int DEFECT_NONE = 0;
  localparam int DEFECT_CHECKSUM = 1;
  localparam int DEFECT_ETHERTYPE = 2;
  localparam int DEFECT_OUTER_VERSION = 3;
  localparam int DEFECT_OUTER_LENGTH = 4;
  localparam int DEFECT_OUTER_NEXT = 5;
  localparam int DEFECT_UDP_PORT = 6;
  localparam int DEFECT_VXLAN_FLAGS = 7;
  localparam int DEFECT_GENEVE_VERSION = 8;
  localparam int DEFECT_GENEVE_LENGTH = 9;
  localparam int DEFECT_GENEVE_OAM = 10;
  localparam int DEFECT_GENEVE_PROTOCOL = 11;
  localparam int DEFECT_INNER_ETHERTYPE = 12;
  localparam int DEFECT_INNER_VERSION = 13;
  localparam int DEFECT_INNER_LENGTH = 14;
  localparam int DEFECT_INNER_ZERO = 15;
  localparam int DEFECT_INNER_NEXT = 16;
  localparam int DEFECT_TCP_OFFSET = 17;
  localparam int DEFECT_TCP_BEYOND = 18;
  localparam int DEFECT_TRUNCATE = 19;
  localparam int DEFECT_GENEVE_WORDS = 20;
  localparam int DEFECT_GENEVE_HIGH = 21;
  localparam int DEFECTS = 22;

  // Aging window in core cycles after the timeout, and the slack for pipelines between the ports and the merger
  localparam longint AGING_LATE = 320;
  localparam longint AGING_SLACK = 100;

  // Random numbers, the same in every simulator
  class rsc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      bit [31:0] span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction

    function bit [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // CRC-32 of IEEE 802.3
  bit [31:0] crc_table[256];
  bit crc_table_ready = 1'b0;

  function automatic bit [31:0] crc32_update(bit [31:0] crc, bit [7:0] value);
    if (!crc_table_ready) begin
      for (int i = 0; i < 256; i++) begin
        bit [31:0] entry = 32'(i);
        for (int b = 0; b < 8; b++)
          entry = entry[0] ? ((entry >> 1) ^ 32'hEDB8_8320) : (entry >> 1);
        crc_table[i] = entry;
      end
      crc_table_ready = 1'b1;
    end
    return (crc >> 8) ^ crc_table[crc[7:0] ^ value];
  endfunction

  function automatic bit [31:0] crc32(const ref bytes_t data);
    bit [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i])
      crc = crc32_update(crc, data[i]);
    return ~crc;
  endfunction

  // Ones' complement arithmetic
  function automatic bit [15:0] fold(bit [31:0] sum);
    while (sum[31:16] != 16'h0)
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    return fold({16'h0, a} + {16'h0, b});
  endfunction

  function automatic bit [15:0] byte_swap(bit [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  function automatic bit [31:0] word_sum(const ref bytes_t data, input int start, input int length);
    bit [31:0] sum = 32'h0;
    for (int i = 0; i < length; i += 2)
      sum += {16'h0, data[start + i], (i + 1 < length) ? data[start + i + 1] : 8'h00};
    return sum;
  endfunction

  // Network-order fields
  function automatic bit [15:0] get16(const ref bytes_t data, input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic bit [31:0] get32(const ref bytes_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic bit [127:0] get128(const ref bytes_t data, input int at);
    bit [127:0] value = '0;
    for (int i = 0; i < 16; i++)
      value = {value[119:0], data[at + i]};
    return value;
  endfunction

  function automatic void put(ref bytes_t data, input int at, input bit [127:0] value, input int length);
    for (int i = 0; i < length; i++)
      data[at + i] = value[8 * (length - 1 - i) +: 8];
  endfunction

  function automatic void append(ref bytes_t data, input bit [127:0] value, input int length);
    for (int i = 0; i < length; i++)
      data.push_back(value[8 * (length - 1 - i) +: 8]);
  endfunction

  // Flow hash over the outer and inner key
  function automatic bit [31:0] flow_hash(bit [127:0] outer_src, bit [127:0] outer_dst, bit [15:0] udp_sport,
                                          bit [23:0] vni, bit [127:0] src, bit [127:0] dst,
                                          bit [15:0] sport, bit [15:0] dport);
    bytes_t key;
    append(key, outer_src, 16);
    append(key, outer_dst, 16);
    append(key, 128'(udp_sport), 2);
    append(key, 128'(vni), 3);
    append(key, src, 16);
    append(key, dst, 16);
    append(key, 128'(sport), 2);
    append(key, 128'(dport), 2);
    return crc32(key);
  endfunction

  // Parsed frame
  typedef struct {
    bit parsed;
    int pld_offset;
    int pld_length;
    record_t rec;
  } parse_t;

  function automatic parse_t parse_frame(const ref bytes_t frame);
    parse_t result;
    int size = frame.size();
    int option_words = 0;
    int inner_ethernet;
    int inner_ip;
    int tcp;
    int data_offset;
    int upper_length;
    bit layout;
    bit [31:0] sum;
    bit [127:0] outer_src;
    bit [127:0] outer_dst;
    bit [15:0] udp_sport;
    bit [23:0] vni;
    bit [15:0] udp_dport;

    result.parsed = 1'b0;
    result.pld_offset = 0;
    result.pld_length = 0;
    result.rec = '0;

    // outer Ethernet and IPv6
    if (size < UDP)
      return result;
    if (get16(frame, 12) != ETHERTYPE_IPV6)
      return result;
    if (frame[OUTER_IP][7:4] != 4'd6 || frame[OUTER_IP + 6] != 8'd17)
      return result;
    if (int'(get16(frame, OUTER_IP + 4)) != size - UDP)
      return result;
    outer_src = get128(frame, OUTER_IP + 8);
    outer_dst = get128(frame, OUTER_IP + 24);

    // UDP and tunnel header
    if (size < INNER_ETHERNET)
      return result;
    udp_sport = get16(frame, UDP);
    udp_dport = get16(frame, UDP + 2);
    if (udp_dport == PORT_VXLAN) begin
      if (frame[TUNNEL] != 8'h08)
        return result;
    end else if (udp_dport == PORT_GENEVE) begin
      if (frame[TUNNEL][7:6] != 2'd0 || frame[TUNNEL][5:0] > 6'd2 || frame[TUNNEL + 1][7])
        return result;
      if (get16(frame, TUNNEL + 2) != GENEVE_ETHERNET)
        return result;
      option_words = int'(frame[TUNNEL][5:0]);
    end else begin
      return result;
    end
    vni = {frame[TUNNEL + 4], frame[TUNNEL + 5], frame[TUNNEL + 6]};

    // inner Ethernet and IPv6
    inner_ethernet = INNER_ETHERNET + 4 * option_words;
    inner_ip = inner_ethernet + 14;
    tcp = inner_ip + 40;
    if (size < tcp)
      return result;
    if (get16(frame, inner_ethernet + 12) != ETHERTYPE_IPV6)
      return result;
    upper_length = int'(get16(frame, inner_ip + 4));
    if (frame[inner_ip][7:4] != 4'd6 || upper_length == 0 || frame[inner_ip + 6] != 8'd6)
      return result;
    if (size != tcp + upper_length)
      return result;

    // TCP
    if (size < tcp + 20)
      return result;
    data_offset = int'(frame[tcp + 12][7:4]);
    if (data_offset < 5 || tcp + 4 * data_offset > size)
      return result;

    result.parsed = 1'b1;
    result.pld_offset = tcp + 4 * data_offset;
    result.pld_length = upper_length - 4 * data_offset;
    layout = data_offset == 8 && get32(frame, tcp + 20) == 32'h0101_080A;

    sum = word_sum(frame, inner_ip + 8, 32) + 32'(upper_length) + 32'd6 + word_sum(frame, tcp, upper_length);

    result.rec.src = get128(frame, inner_ip + 8);
    result.rec.dst = get128(frame, inner_ip + 24);
    result.rec.sport = get16(frame, tcp);
    result.rec.dport = get16(frame, tcp + 2);
    result.rec.crc = flow_hash(outer_src, outer_dst, udp_sport, vni, result.rec.src, result.rec.dst,
                               result.rec.sport, result.rec.dport);
    result.rec.seq = get32(frame, tcp + 4);
    result.rec.ack = get32(frame, tcp + 8);
    result.rec.tsval = layout ? get32(frame, tcp + 24) : 32'h0;
    result.rec.window = get16(frame, tcp + 14);
    result.rec.len = LEN_W'(result.pld_length);
    result.rec.csum = fold(word_sum(frame, result.pld_offset, result.pld_length));
    result.rec.handle = '0;
    result.rec.flags = frame[tcp + 13];
    result.rec.eligible = layout && fold(sum) == 16'hFFFF;
    return result;
  endfunction

  // One TCP segment of a flow
  typedef struct {
    int pld_length;
    bit [7:0] flags;
    bit [31:0] seq;
    bit [31:0] ack;
    bit [31:0] tsval;
    bit [15:0] window;
    int options;
    int defect;
    bit [31:0] fill;
    bit [15:0] urgent;
  } segment_t;

  // A tunneled TCP flow and its frame builder
  class rsc_flow;
    bit [127:0] outer_src;
    bit [127:0] outer_dst;
    bit [15:0] udp_sport;
    bit [23:0] vni;
    bit geneve;
    int option_words;
    bit [127:0] src;
    bit [127:0] dst;
    bit [15:0] sport;
    bit [15:0] dport;
    bit [31:0] seq;
    bit [31:0] ack;
    bit [31:0] tsval;
    bit [15:0] window;

    // Offset of the inner TCP header in this flow's frames
    function int tcp_offset();
      return INNER_ETHERNET + 4 * option_words + 54;
    endfunction

    function bit [31:0] hash();
      return flow_hash(outer_src, outer_dst, udp_sport, vni, src, dst, sport, dport);
    endfunction

    // Group number {lane, index}, that is {crc[1:0], crc[8:2]}
    function bit [GROUP_W-1:0] group();
      bit [31:0] crc = hash();
      return {crc[1:0], crc[INDEX_W+1:2]};
    endfunction

    // Next in-order segment, which advances the flow by its length
    function segment_t next(int pld_length, bit [7:0] flags = FLAGS_ACK);
      segment_t segment;
      segment.pld_length = pld_length;
      segment.flags = flags;
      segment.seq = seq;
      segment.ack = ack;
      segment.tsval = tsval;
      segment.window = window;
      segment.options = OPTIONS_TIMESTAMP;
      segment.defect = DEFECT_NONE;
      segment.fill = seq ^ {sport, dport} ^ 32'h5A5A_0001;
      segment.urgent = 16'h0;
      seq += 32'(pld_length);
      return segment;
    endfunction

    function bytes_t build(segment_t segment);
      bytes_t frame;
      bytes_t payload;
      int option_bytes;
      int data_offset;
      int upper_length;
      int inner_ip;
      int tcp;
      bit [15:0] udp_dport;
      bit [31:0] sum;
      bit [15:0] checksum;
      bit [31:0] fill = segment.fill;

      case (segment.options)
        OPTIONS_TIMESTAMP: option_bytes = 12;
        OPTIONS_NONE: option_bytes = 0;
        OPTIONS_OTHER: option_bytes = 12;
        default: option_bytes = 20;
      endcase
      data_offset = 5 + option_bytes / 4;
      upper_length = 4 * data_offset + segment.pld_length;

      // outer Ethernet, IPv6 and UDP
      append(frame, 128'h02_00_00_00_00_01, 6);
      append(frame, 128'h02_00_00_00_00_02, 6);
      append(frame, segment.defect == DEFECT_ETHERTYPE ? 128'h8100 : 128'(ETHERTYPE_IPV6), 2);
      append(frame, segment.defect == DEFECT_OUTER_VERSION ? 128'h4000_0000 : 128'h6000_0000, 4);
      append(frame, 128'h0, 2);
      append(frame, segment.defect == DEFECT_OUTER_NEXT ? 128'h06 : 128'h11, 1);
      append(frame, 128'h40, 1);
      append(frame, outer_src, 16);
      append(frame, outer_dst, 16);
      udp_dport = geneve ? PORT_GENEVE : PORT_VXLAN;
      if (segment.defect == DEFECT_UDP_PORT)
        udp_dport = 16'd4790;
      append(frame, 128'(udp_sport), 2);
      append(frame, 128'(udp_dport), 2);
      append(frame, 128'h0, 4);

      // tunnel header and options
      if (geneve) begin
        bit [7:0] first = {2'd0, 6'(option_words)};
        bit [7:0] second = 8'h00;
        bit [15:0] protocol = GENEVE_ETHERNET;
        int words = option_words;
        case (segment.defect)
          DEFECT_GENEVE_VERSION: first[7:6] = 2'd1;
          DEFECT_GENEVE_LENGTH: begin
            first[5:0] = 6'd3;
            words = 3;
          end
          DEFECT_GENEVE_WORDS: first[5:0] = 6'd3;
          DEFECT_GENEVE_HIGH: first[5] = 1'b1;
          DEFECT_GENEVE_OAM: second[7] = 1'b1;
          DEFECT_GENEVE_PROTOCOL: protocol = 16'h0800;
          default: ;
        endcase
        append(frame, 128'(first), 1);
        append(frame, 128'(second), 1);
        append(frame, 128'(protocol), 2);
        append(frame, 128'(vni), 3);
        append(frame, 128'h0, 1);
        for (int i = 0; i < words; i++)
          append(frame, 128'h0101_0100 | 128'(i), 4);
      end else begin
        append(frame, segment.defect == DEFECT_VXLAN_FLAGS ? 128'h0C : 128'h08, 1);
        append(frame, 128'h0, 3);
        append(frame, 128'(vni), 3);
        append(frame, 128'h0, 1);
      end

      // inner Ethernet and IPv6
      append(frame, 128'h02_00_00_00_01_01, 6);
      append(frame, 128'h02_00_00_00_01_02, 6);
      append(frame, segment.defect == DEFECT_INNER_ETHERTYPE ? 128'h0800 : 128'(ETHERTYPE_IPV6), 2);
      inner_ip = frame.size();
      append(frame, segment.defect == DEFECT_INNER_VERSION ? 128'h4000_0000 : 128'h6000_0000, 4);
      append(frame, 128'(upper_length), 2);
      append(frame, segment.defect == DEFECT_INNER_NEXT ? 128'h11 : 128'h06, 1);
      append(frame, 128'h40, 1);
      append(frame, src, 16);
      append(frame, dst, 16);

      // TCP header
      tcp = frame.size();
      append(frame, 128'(sport), 2);
      append(frame, 128'(dport), 2);
      append(frame, 128'(segment.seq), 4);
      append(frame, 128'(segment.ack), 4);
      append(frame, 128'({4'(data_offset), 4'h0}), 1);
      append(frame, 128'(segment.flags), 1);
      append(frame, 128'(segment.window), 2);
      append(frame, 128'h0, 2);
      append(frame, 128'(segment.urgent), 2);
      case (segment.options)
        OPTIONS_TIMESTAMP: begin
          append(frame, 128'h0101_080A, 4);
          append(frame, 128'(segment.tsval), 4);
          append(frame, 128'h1234_5678, 4);
        end
        OPTIONS_OTHER: begin
          append(frame, 128'h080A, 2);
          append(frame, 128'(segment.tsval), 4);
          append(frame, 128'h1234_5678, 4);
          append(frame, 128'h0101, 2);
        end
        OPTIONS_LONG: begin
          append(frame, 128'h0101_080A, 4);
          append(frame, 128'(segment.tsval), 4);
          append(frame, 128'h1234_5678, 4);
          append(frame, 128'h0101_0101_0101_0101, 8);
        end
        default: ;
      endcase

      // payload of zeros for a zero fill, else pseudo-random bytes
      for (int i = 0; i < segment.pld_length; i++) begin
        if (fill != 0) begin
          fill ^= fill << 13;
          fill ^= fill >> 17;
          fill ^= fill << 5;
        end
        frame.push_back(fill[7:0]);
      end

      // lengths and checksum
      put(frame, OUTER_IP + 4, 128'(frame.size() - UDP), 2);
      sum = word_sum(frame, inner_ip + 8, 32) + 32'(upper_length) + 32'd6 + word_sum(frame, tcp, upper_length);
      checksum = ~fold(sum);
      if (segment.defect == DEFECT_CHECKSUM)
        checksum = checksum ^ 16'h0100;
      put(frame, tcp + 16, 128'(checksum), 2);

      // defects applied after the checksum
      case (segment.defect)
        DEFECT_OUTER_LENGTH: put(frame, OUTER_IP + 4, 128'(frame.size() - UDP + 2), 2);
        DEFECT_INNER_LENGTH: put(frame, inner_ip + 4, 128'(upper_length - 1), 2);
        DEFECT_INNER_ZERO: put(frame, inner_ip + 4, 128'h0, 2);
        DEFECT_TCP_OFFSET: frame[tcp + 12] = 8'h40;
        DEFECT_TCP_BEYOND: frame[tcp + 12] = 8'hF0;
        DEFECT_TRUNCATE: begin
          int keep = tcp + 10;
          while (frame.size() > keep)
            void'(frame.pop_back());
          put(frame, OUTER_IP + 4, 128'(frame.size() - UDP), 2);
        end
        default: ;
      endcase
      return frame;
    endfunction
  endclass

  // Tunnel-specific defects apply only to their own tunnel
  function automatic bit defect_applies(bit geneve, int defect);
    if (defect == DEFECT_VXLAN_FLAGS)
      return !geneve;
    if ((defect >= DEFECT_GENEVE_VERSION && defect <= DEFECT_GENEVE_PROTOCOL) || defect == DEFECT_GENEVE_WORDS
        || defect == DEFECT_GENEVE_HIGH)
      return geneve;
    return 1'b1;
  endfunction

  // A flow on the given group number (any group when negative)
  function automatic rsc_flow make_flow(rsc_random rng, int group, bit geneve = 1'b0, int option_words = 0);
    rsc_flow flow = new();
    flow.outer_src = {32'h2001_0DB8, rng.next(), rng.next(), rng.next()};
    flow.outer_dst = {32'h2001_0DB8, rng.next(), rng.next(), rng.next()};
    flow.udp_sport = 16'(rng.next());
    flow.vni = 24'(rng.next());
    flow.geneve = geneve;
    flow.option_words = option_words;
    flow.src = {32'hFD00_0001, rng.next(), rng.next(), rng.next()};
    flow.dst = {32'hFD00_0002, rng.next(), rng.next(), rng.next()};
    flow.dport = 16'(rng.next());
    flow.sport = 16'(rng.next());
    flow.seq = rng.next();
    flow.ack = rng.next();
    flow.tsval = rng.next();
    flow.window = 16'(rng.next()) | 16'h0100;
    while (group >= 0 && int'(flow.group()) != group)
      flow.sport += 16'd1;
    return flow;
  endfunction

  // One lane's 128 slots and its merge rules
  class rsc_lane_model;
    bit open[FLOWS];
    bit [REC_KEY_W-1:0] key[FLOWS];
    bit [31:0] exp_seq[FLOWS];
    bit [31:0] ack[FLOWS];
    bit [15:0] window[FLOWS];
    bit [31:0] tsval[FLOWS];
    bit [15:0] total[FLOWS];
    bit [15:0] count[FLOWS];
    bit [15:0] csum[FLOWS];
    bit [HANDLE_W-1:0] first_handle[FLOWS];
    longint updated[FLOWS];
    int last_frame[FLOWS];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (open[i]) begin
        open[i] = 1'b0;
        last_frame[i] = -1;
        updated[i] = 0;
      end
    endfunction

    function int open_groups();
      int groups = 0;
      foreach (open[i])
        groups += int'(open[i]);
      return groups;
    endfunction

    function void close(ref verdict_t verdict, input int index, input bit [2:0] cause);
      verdict.close_prev = 1'b1;
      verdict.cause = cause;
      verdict.total_len = total[index];
      verdict.seg_count = count[index];
      verdict.csum = csum[index];
      verdict.ack = ack[index];
      verdict.window = window[index];
      verdict.tsval = tsval[index];
      verdict.first_handle = first_handle[index];
      open[index] = 1'b0;
    endfunction

    function verdict_t judge(record_t record, config_t cfg, longint now);
      verdict_t verdict = '0;
      int index = int'(record.crc[INDEX_W+1:2]);
      bit [REC_KEY_W-1:0] record_key = {record.src, record.dst, record.sport, record.dport, record.crc};
      bit psh = record.flags[FLAG_PSH];
      bit mergeable = cfg.merge_en && record.eligible && record.flags[FLAG_ACK]
                      && (record.flags & ~(FLAGS_ACK | FLAGS_PSH)) == 8'h0 && record.len != '0;
      int length = int'(record.len);

      verdict.index = INDEX_W'(index);
      verdict.handle = record.handle;

      if (open[index]) begin
        bit same_key = key[index] == record_key;
        bit in_sequence = record.seq == exp_seq[index];
        bit [31:0] ack_step = record.ack - ack[index];
        bit [31:0] tsval_step = record.tsval - tsval[index];
        bit forward = !ack_step[31] && !tsval_step[31];
        bit fits = int'(total[index]) + length <= int'(cfg.cap_bytes)
                   && int'(count[index]) + 1 <= int'(cfg.cap_segs);
        bit [2:0] cause;

        // append
        if (same_key && mergeable && in_sequence && forward && fits) begin
          csum[index] = ones_add(csum[index], total[index][0] ? byte_swap(record.csum) : record.csum);
          exp_seq[index] = record.seq + 32'(length);
          ack[index] = record.ack;
          window[index] = record.window;
          tsval[index] = record.tsval;
          total[index] += 16'(length);
          count[index] += 16'd1;
          updated[index] = now;
          if (psh || total[index] == cfg.cap_bytes || count[index] == cfg.cap_segs) begin
            verdict.disp = DISP_APPEND_CLOSE;
            close(verdict, index, psh ? CAUSE_PSH : CAUSE_CAP);
            verdict.close_prev = 1'b0;
          end else begin
            verdict.disp = DISP_APPEND;
          end
          return verdict;
        end

        // close the group ahead of the record
        if (!cfg.merge_en)
          cause = CAUSE_DISABLED;
        else if (!same_key)
          cause = CAUSE_OTHER_FLOW;
        else if (!mergeable)
          cause = CAUSE_NOT_MERGEABLE;
        else if (!in_sequence)
          cause = CAUSE_SEQUENCE;
        else if (!forward)
          cause = CAUSE_NOT_MERGEABLE;
        else
          cause = CAUSE_CAP;
        close(verdict, index, cause);
      end

      // open or bypass
      if (mergeable && !psh && length < int'(cfg.cap_bytes) && cfg.cap_segs >= 16'd2) begin
        open[index] = 1'b1;
        key[index] = record_key;
        exp_seq[index] = record.seq + 32'(length);
        ack[index] = record.ack;
        window[index] = record.window;
        tsval[index] = record.tsval;
        total[index] = 16'(length);
        count[index] = 16'd1;
        csum[index] = record.csum;
        first_handle[index] = record.handle;
        updated[index] = now;
        verdict.disp = DISP_OPEN;
      end else begin
        verdict.disp = DISP_BYPASS;
      end
      return verdict;
    endfunction

    function verdict_t age(int index);
      verdict_t verdict = '0;
      verdict.no_record = 1'b1;
      verdict.index = INDEX_W'(index);
      close(verdict, index, CAUSE_AGING);
      return verdict;
    endfunction
  endclass

  // Earliest and latest core cycle at which an open group can be closed by aging, where the aging settings
  // reached the lanes somewhere between two times (the second is negative while still unknown)
  function automatic longint aging_earliest(longint updated, config_t cfg, longint settings_first,
                                           longint slack = AGING_SLACK);
    longint due = updated + 64 * longint'(cfg.timeout);
    if (settings_first > due)
      due = settings_first;
    return due - slack;
  endfunction

  function automatic longint aging_latest(longint updated, config_t cfg, longint settings_last,
                                         longint slack = AGING_SLACK);
    longint due = updated + 64 * longint'(cfg.timeout);
    if (settings_last < 0)
      return 64'h3FFF_FFFF_FFFF_FFFF;
    if (settings_last > due)
      due = settings_last;
    return due + AGING_LATE + slack;
  endfunction

  function automatic string verdict_text(verdict_t v);
    return $sformatf("close=%0d norec=%0d disp=%0d index=%0d cause=%0d total=%0d count=%0d csum=%h ack=%h win=%h ts=%h first=%0d handle=%0d",
                     v.close_prev, v.no_record, v.disp, v.index, v.cause, v.total_len, v.seg_count, v.csum,
                     v.ack, v.window, v.tsval, v.first_handle, v.handle);
  endfunction

  // Expected payload beat and descriptor
  typedef struct {
    bit [BEAT_W-1:0] data;
    bit [KEEP_W-1:0] keep;
    bit last;
    tuser_t user;
    int frame;
    bit first;
    int closes_needed;
  } pld_beat_t;

  typedef struct {
    bit [DSC_W-1:0] beat0;
    bit [DSC_W-1:0] beat1;
    int lane;
    int set;
    bit aging;
    int frames_needed;
  } descriptor_t;

  // Counter order as in the register map
  localparam int COUNT_RX = 0;
  localparam int COUNT_DROPPED = 1;
  localparam int COUNT_UNPARSED = 2;
  localparam int COUNT_RECORDS = 3;
  localparam int COUNT_MERGED = 4;
  localparam int COUNT_CLOSED = 5;
  localparam int COUNT_AGING = 6;
  localparam int COUNT_VERDICT_ERRORS = 7;

  function automatic bit keep_packed(bit [KEEP_W-1:0] keep);
    return keep != '0 && (keep & (keep + 1'b1)) == '0;
  endfunction

  // The whole engine as seen from its stream ports
  class rsc_top_model;
    rsc_lane_model lanes[LANES];
    config_t cfg;
    longint settings_first;
    longint settings_last;
    int ring;
    bit discarding;
    bit [BEAT_W-1:0] rx_data[$];
    bit [KEEP_W-1:0] rx_keep[$];
    bit rx_broken;
    pld_beat_t pld[$];
    descriptor_t dsc[$];
    int frames;
    int lane_frames[LANES][$];
    longint lane_times[LANES][$];
    int lane_set[LANES];
    bit lane_aging_set[LANES];
    int closes[1 << GROUP_W];
    bit [31:0] counters[8];
    string problems[$];
    int disp_seen[4];
    int cause_seen[8];

    function new();
      foreach (lanes[i])
        lanes[i] = new();
      foreach (disp_seen[i])
        disp_seen[i] = 0;
      foreach (cause_seen[i])
        cause_seen[i] = 0;
      frames = 0;
      cfg = CONFIG_RESET;
      core_reset(0);
    endfunction

    function void core_reset(longint now);
      foreach (lanes[i]) begin
        lanes[i].reset();
        lane_frames[i].delete();
        lane_times[i].delete();
        lane_aging_set[i] = 1'b0;
        lane_set[i] = 0;
      end
      foreach (closes[i])
        closes[i] = 0;
      foreach (counters[i])
        counters[i] = 32'h0;
      ring = 0;
      discarding = 1'b1;
      rx_data.delete();
      rx_keep.delete();
      rx_broken = 1'b0;
      pld.delete();
      dsc.delete();
      cfg = CONFIG_RESET;
      settings_first = now;
      settings_last = now;
    endfunction

    // A configuration is written at a quiet time and reaches the lanes by the time it is known to have arrived
    function void set_config(config_t value, longint written);
      if (value.age_en != cfg.age_en || value.timeout != cfg.timeout) begin
        settings_first = written;
        settings_last = -1;
      end
      cfg = value;
    endfunction

    function void config_arrived(longint now);
      if (settings_last < 0)
        settings_last = now;
    endfunction

    function void add_descriptor(int lane, verdict_t v, int frames_needed);
      descriptor_t d;
      bit aging = v.no_record;
      bit [GROUP_W-1:0] group = {2'(lane), v.index};
      d.beat0 = {v.ack, v.window, v.csum, v.total_len, v.seg_count, 11'h0, v.first_handle, v.cause, group};
      d.beat1 = {96'h0, v.tsval};
      d.lane = lane;
      d.aging = aging;
      d.frames_needed = frames_needed;
      if (!aging || !lane_aging_set[lane])
        lane_set[lane]++;
      lane_aging_set[lane] = aging;
      d.set = lane_set[lane];
      dsc.push_back(d);
      cause_seen[v.cause]++;
      closes[group]++;
      counters[COUNT_CLOSED]++;
      if (aging)
        counters[COUNT_AGING]++;
    endfunction

    // An aging close waits for the frames its lane judged before it. A record can reach the lane after the model
    // saw its frame, so only frames that arrived before the close's earliest time are certain to be among them.
    function int aging_frames_needed(int lane, longint earliest);
      for (int i = lane_frames[lane].size() - 1; i >= 0; i--)
        if (lane_times[lane][i] < earliest)
          return lane_frames[lane][i] + 1;
      return 0;
    endfunction

    // Aging closes due in one lane by this time, returning the number of groups still undecided
    function int age_lane(int lane, longint now, int record_index);
      int undecided = 0;
      if (!cfg.age_en)
        return 0;
      for (int i = 0; i < FLOWS; i++) begin
        longint updated = lanes[lane].updated[i];
        if (!lanes[lane].open[i])
          continue;
        if (now > aging_latest(updated, cfg, settings_last)) begin
          int frames_needed = aging_frames_needed(lane, aging_earliest(updated, cfg, settings_first));
          add_descriptor(lane, lanes[lane].age(i), frames_needed);
        end else if (now >= aging_earliest(updated, cfg, settings_first)) begin
          undecided++;
          if (i == record_index)
            problems.push_back($sformatf("bench timing: a record for group %0d arrives inside its aging window",
                                         lane * FLOWS + i));
        end
      end
      return undecided;
    endfunction

    function void age_all(longint now);
      for (int lane = 0; lane < LANES; lane++)
        void'(age_lane(lane, now, -1));
    endfunction

    // Time after which no open group is left inside its aging window
    function longint aging_settled(longint now);
      longint settled = now;
      if (!cfg.age_en)
        return now;
      for (int lane = 0; lane < LANES; lane++)
        for (int i = 0; i < FLOWS; i++)
          if (lanes[lane].open[i] && now >= aging_earliest(lanes[lane].updated[i], cfg, settings_first)) begin
            longint latest = aging_latest(lanes[lane].updated[i], cfg, settings_last) + 1;
            if (latest > settled)
              settled = latest;
          end
      return settled;
    endfunction

    function int open_groups();
      int groups = 0;
      foreach (lanes[i])
        groups += lanes[i].open_groups();
      return groups;
    endfunction

    // One beat accepted on the receive stream
    function void rx_beat(bit [BEAT_W-1:0] data, bit [KEEP_W-1:0] keep, bit last, longint now);
      if (discarding) begin
        if (last)
          discarding = 1'b0;
        return;
      end
      if (rx_data.size() < MAX_FRAME_BEATS + 1) begin
        rx_data.push_back(data);
        rx_keep.push_back(keep);
      end else begin
        rx_broken = 1'b1;
      end
      if (!last) begin
        if (keep != '1)
          rx_broken = 1'b1;
        return;
      end
      if (!keep_packed(keep) || rx_data.size() > MAX_FRAME_BEATS)
        rx_broken = 1'b1;
      if (rx_broken)
        counters[COUNT_DROPPED]++;
      else
        frame_done(now);
      rx_data.delete();
      rx_keep.delete();
      rx_broken = 1'b0;
    endfunction

    function void frame_done(longint now);
      bytes_t frame;
      parse_t parse;
      tuser_t user = '0;
      int beats = rx_data.size();
      int handle = ring;
      int ordinal = frames;
      int closes_needed = 0;

      for (int b = 0; b < beats; b++)
        for (int i = 0; i < KEEP_W; i++)
          if (rx_keep[b][i])
            frame.push_back(rx_data[b][8 * i +: 8]);

      ring = (ring + beats) % RING_BEATS;
      frames++;
      counters[COUNT_RX]++;
      parse = parse_frame(frame);
      user.handle = HANDLE_W'(handle);

      if (!parse.parsed) begin
        counters[COUNT_UNPARSED]++;
        user.tag = TAG_UNPARSED;
      end else begin
        int lane = int'(parse.rec.crc[1:0]);
        int index = int'(parse.rec.crc[INDEX_W+1:2]);
        int group_last = lanes[lane].last_frame[index];
        int undecided;
        verdict_t v;
        counters[COUNT_RECORDS]++;
        parse.rec.handle = HANDLE_W'(handle);
        undecided = age_lane(lane, now, index);
        v = lanes[lane].judge(parse.rec, cfg, now);
        if (v.close_prev && undecided > 0)
          problems.push_back($sformatf("bench timing: a close in lane %0d meets %0d undecided aging closes", lane, undecided));
        disp_seen[v.disp]++;
        lane_frames[lane].push_back(ordinal);
        lane_times[lane].push_back(now);
        user.group = {2'(lane), 7'(index)};
        user.pld_offset = 8'(parse.pld_offset);
        case (v.disp)
          DISP_BYPASS: user.tag = TAG_BYPASS;
          DISP_OPEN: user.tag = TAG_OPEN;
          DISP_APPEND: user.tag = TAG_APPEND;
          default: user.tag = TAG_APPEND_CLOSE;
        endcase
        if (v.disp == DISP_APPEND || v.disp == DISP_APPEND_CLOSE)
          counters[COUNT_MERGED]++;
        if (v.close_prev || v.disp == DISP_APPEND_CLOSE)
          add_descriptor(lane, v, v.disp == DISP_APPEND_CLOSE ? ordinal + 1 : group_last + 1);
        if (v.disp == DISP_OPEN || v.disp == DISP_APPEND)
          lanes[lane].last_frame[index] = ordinal;
        if (v.disp == DISP_OPEN)
          closes_needed = closes[user.group];
      end

      for (int b = 0; b < beats; b++) begin
        pld_beat_t beat;
        beat.data = rx_data[b];
        beat.keep = rx_keep[b];
        beat.last = b == beats - 1;
        beat.user = user;
        beat.frame = ordinal;
        beat.first = b == 0 && user.tag == TAG_OPEN;
        beat.closes_needed = closes_needed;
        pld.push_back(beat);
      end
    endfunction

    // Find the descriptor that may leave next with this group number
    function int find_descriptor(bit [GROUP_W-1:0] group);
      int lane = int'(group[GROUP_W-1:INDEX_W]);
      int set = -1;
      foreach (dsc[i]) begin
        if (dsc[i].lane != lane)
          continue;
        if (set < 0)
          set = dsc[i].set;
        if (dsc[i].set != set)
          return -1;
        if (dsc[i].beat0[GROUP_W-1:0] == group)
          return i;
      end
      return -1;
    endfunction

    function int lane_head(int lane);
      foreach (dsc[i])
        if (dsc[i].lane == lane)
          return i;
      return -1;
    endfunction
  endclass

  function automatic int model_expect(bit condition, string name);
    if (!condition)
      $display("ERROR: model check failed: %s", name);
    return condition ? 0 : 1;
  endfunction

  // Directed checks of the model itself, run at the start of every bench
  function automatic int model_self_check();
    int failures = 0;
    bytes_t text;
    bytes_t words;
    bytes_t frame;
    bytes_t joined;
    parse_t parse;
    rsc_random rng = new(64'd7);
    rsc_flow flow;
    rsc_lane_model lane = new();
    segment_t segment;
    record_t first;
    record_t second;
    verdict_t verdict;
    config_t cfg = CONFIG_RESET;
    int urgent_at;

    // CRC-32 and ones' complement sums of known inputs
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    failures += model_expect(crc32(text) == 32'hCBF4_3926, "CRC-32 of 123456789");
    words = '{8'h00, 8'h01, 8'hF2, 8'h03, 8'hF4, 8'hF5, 8'hF6, 8'hF7};
    failures += model_expect(fold(word_sum(words, 0, 8)) == 16'hDDF2, "ones' complement sum of RFC 1071 example");
    failures += model_expect(ones_add(16'hFFFF, 16'h0001) == 16'h0001 && ones_add(16'h0000, 16'h0000) == 16'h0000,
                       "end-around carry");

    // minimum VXLAN segment
    flow = make_flow(rng, 'h0A5);
    failures += model_expect(flow.group() == 9'h0A5, "flow placed on its group");
    segment = flow.next(4);
    frame = flow.build(segment);
    parse = parse_frame(frame);
    failures += model_expect(frame.size() == 160 && parse.parsed && parse.rec.eligible && parse.pld_offset == 156
                       && parse.pld_length == 4, "minimum VXLAN segment");
    failures += model_expect(parse.rec.seq == segment.seq && parse.rec.tsval == segment.tsval && parse.rec.crc == flow.hash()
                       && parse.rec.flags == FLAGS_ACK && parse.rec.window == segment.window && parse.rec.src == flow.src,
                       "record fields");

    // Geneve with eight option bytes, and a wrong TCP checksum
    flow = make_flow(rng, -1, 1'b1, 2);
    segment = flow.next(9);
    frame = flow.build(segment);
    parse = parse_frame(frame);
    failures += model_expect(parse.parsed && parse.rec.eligible && parse.pld_offset == 164 && parse.pld_length == 9,
                       "Geneve with options");
    segment.defect = DEFECT_CHECKSUM;
    frame = flow.build(segment);
    parse = parse_frame(frame);
    failures += model_expect(parse.parsed && !parse.rec.eligible, "wrong TCP checksum");

    // the urgent pointer is summed even with URG clear
    segment.defect = DEFECT_NONE;
    segment.urgent = 16'h0800;
    urgent_at = flow.tcp_offset() + 18;
    frame = flow.build(segment);
    parse = parse_frame(frame);
    failures += model_expect(parse.parsed && parse.rec.eligible && get16(frame, urgent_at) == 16'h0800,
                       "urgent pointer with URG clear");
    frame[urgent_at] ^= 8'h08;
    parse = parse_frame(frame);
    failures += model_expect(parse.parsed && !parse.rec.eligible, "urgent pointer changed after the checksum");
    segment.urgent = 16'h0;

    // no timestamp option
    segment.options = OPTIONS_NONE;
    frame = flow.build(segment);
    parse = parse_frame(frame);
    failures += model_expect(parse.parsed && !parse.rec.eligible && parse.rec.tsval == 0 && parse.pld_offset == 152,
                       "no timestamp option");

    // every other defect leaves the frame unparsed
    segment.options = OPTIONS_TIMESTAMP;
    for (int defect = DEFECT_ETHERTYPE; defect < DEFECTS; defect++) begin
      segment.defect = defect;
      flow.geneve = defect_applies(1'b1, defect);
      frame = flow.build(segment);
      parse = parse_frame(frame);
      failures += model_expect(!parse.parsed, $sformatf("defect %0d unparsed", defect));
    end

    // an odd first length makes the group checksum the sum of the joined payloads
    cfg.merge_en = 1'b1;
    flow = make_flow(rng, 'h003);
    segment = flow.next(3);
    frame = flow.build(segment);
    parse = parse_frame(frame);
    first = parse.rec;
    for (int i = 0; i < 3; i++)
      joined.push_back(frame[parse.pld_offset + i]);
    segment = flow.next(5, FLAGS_ACK | FLAGS_PSH);
    frame = flow.build(segment);
    parse = parse_frame(frame);
    second = parse.rec;
    for (int i = 0; i < 5; i++)
      joined.push_back(frame[parse.pld_offset + i]);
    verdict = lane.judge(first, cfg, 0);
    failures += model_expect(verdict.disp == DISP_OPEN && !verdict.close_prev, "open");
    verdict = lane.judge(second, cfg, 2);
    failures += model_expect(verdict.disp == DISP_APPEND_CLOSE && verdict.cause == CAUSE_PSH && verdict.total_len == 8
                       && verdict.seg_count == 2 && verdict.csum == fold(word_sum(joined, 0, 8)),
                       "append and close with a byte-swapped fold");
    return failures;
  endfunction

endpackage
