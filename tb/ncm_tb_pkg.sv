// Testbench types and block layout

package ncm_tb_pkg;

  localparam int MAX_FRAME = 1518;
  localparam int MIN_FRAME = 14;

  localparam logic [31:0] NTH16_SIGNATURE = 32'h484D434E;
  localparam logic [31:0] NTH32_SIGNATURE = 32'h686D636E;
  localparam logic [31:0] NDP16_SIGNATURE = 32'h304D434E;
  localparam logic [31:0] NDP32_SIGNATURE = 32'h306D636E;

  // counter numbers
  localparam int RX_FRAMES = 0;
  localparam int IN_DATAGRAMS = 1;
  localparam int IN_BLOCKS = 2;
  localparam int IN_DROP_MAC = 3;
  localparam int IN_CSUM_ERRORS = 4;
  localparam int IN_DROP_LENGTH = 5;
  localparam int IN_DROP_RESET = 6;
  localparam int OUT_BLOCKS = 7;
  localparam int OUT_DATAGRAMS = 8;
  localparam int OUT_BAD_BLOCKS = 9;
  localparam int OUT_DROP = 10;
  localparam int CONFIG_PACKETS = 11;

  typedef byte unsigned bytes_t[$];

  // what the IN path must do with a frame, before the block copy is applied
  localparam int FRAME_PLACED = 0;
  localparam int FRAME_MAC_ERROR = 1;
  localparam int FRAME_LENGTH = 2;
  localparam int FRAME_CSUM_BAD = 3;

  typedef struct {
    bit ntb32;
    bit verify;
    bit drop;
    bit fill;
    int divisor_log2;
    int max_block;
    int remainder;
    int limit;
    int timeout;
  } settings_t;

  // A packet or frame with its bookkeeping
  class packet_c;
    byte unsigned data[$];
    bit user;
    bit user_all;
    bit lossy;
    bit expect_filled;
    realtime first_time;
    realtime last_time;
    int id;
    bit ahead;
    packet_c children[$];
    int fault;
    bit modeled;
    settings_t block_copy;

    function new();
      user = 0;
      user_all = 0;
      lossy = 0;
      expect_filled = 0;
      first_time = -1.0;
      last_time = -1.0;
      id = 0;
      ahead = 0;
      fault = FRAME_PLACED;
      modeled = 0;
    endfunction

    function packet_c copy();
      packet_c other = new();
      other.data = data;
      other.user = user;
      other.user_all = user_all;
      other.lossy = lossy;
      other.id = id;
      return other;
    endfunction
  endclass

  function automatic settings_t default_settings();
    settings_t settings;
    settings.ntb32 = 0;
    settings.verify = 1;
    settings.drop = 0;
    settings.fill = 0;
    settings.divisor_log2 = 2;
    settings.max_block = 8192;
    settings.remainder = 0;
    settings.limit = 128;
    settings.timeout = 64;
    return settings;
  endfunction

  // Clamp as the configuration packet rules say
  function automatic settings_t clamp_settings(settings_t raw);
    settings_t settings = raw;
    int max_block;
    if (settings.divisor_log2 > 6) settings.divisor_log2 = 6;
    max_block = raw.max_block & 16'hFFF0;
    if (max_block < 2048) max_block = 2048;
    if (max_block > 8192) max_block = 8192;
    settings.max_block = max_block;
    settings.remainder = raw.remainder % (1 << settings.divisor_log2);
    if (settings.limit < 1) settings.limit = 1;
    if (settings.limit > 128) settings.limit = 128;
    return settings;
  endfunction

  // Settings bytes 2 to 11 of a configuration packet
  function automatic bytes_t encode_settings(settings_t settings);
    bytes_t result;
    result.push_back(8'(settings.ntb32 | (settings.verify << 1) | (settings.drop << 2) | (settings.fill << 3)));
    result.push_back(8'(settings.divisor_log2));
    result.push_back(8'(settings.max_block));
    result.push_back(8'(settings.max_block >> 8));
    result.push_back(8'(settings.remainder));
    result.push_back(8'(settings.limit));
    result.push_back(8'(settings.timeout));
    result.push_back(8'(settings.timeout >> 8));
    return result;
  endfunction

  function automatic packet_c config_packet(int command, int tag, settings_t settings);
    packet_c packet = new();
    bytes_t body = encode_settings(settings);
    packet.data.push_back(8'(command));
    packet.data.push_back(8'(tag));
    foreach (body[index]) packet.data.push_back(body[index]);
    while (packet.data.size() < 16) packet.data.push_back(8'h00);
    packet.user = 1;
    return packet;
  endfunction

  function automatic int header_length(bit ntb32);
    return ntb32 ? 16 : 12;
  endfunction

  // NDP length for a number of entries, the zero entry included
  function automatic int ndp_length(bit ntb32, int entries);
    return ntb32 ? 16 + 8 * entries : 8 + 4 * entries;
  endfunction

  function automatic int roundup16(int value);
    return (value + 15) & ~15;
  endfunction

  function automatic int align_offset(int offset, settings_t settings);
    int divisor = 1 << settings.divisor_log2;
    int step = (settings.remainder - offset) % divisor;
    if (step < 0) step += divisor;
    return offset + step;
  endfunction

  function automatic bit room_closes(int end_offset, int count, settings_t settings);
    int next_start = align_offset(end_offset, settings);
    return roundup16(next_start + MAX_FRAME) + ndp_length(settings.ntb32, count + 2) > settings.max_block;
  endfunction

  function automatic void put16(ref bytes_t block, input int offset, input int value);
    block[offset] = 8'(value);
    block[offset + 1] = 8'(value >> 8);
  endfunction

  function automatic void put32(ref bytes_t block, input int offset, input int value);
    put16(block, offset, value);
    put16(block, offset + 2, value >> 16);
  endfunction

  function automatic void put_network16(ref bytes_t data, input int offset, input int value);
    data[offset] = 8'(value >> 8);
    data[offset + 1] = 8'(value);
  endfunction

  // Ones' complement sum of bytes in network order, folded to 16 bits
  function automatic int ones_sum(const ref bytes_t data, input int offset, input int length, input int start);
    int total = start;
    for (int index = 0; index < length; index += 2) begin
      total += {data[offset + index], index + 1 < length ? data[offset + index + 1] : 8'h00};
    end
    while (total > 32'hFFFF) total = (total & 32'hFFFF) + (total >> 16);
    return total;
  endfunction

  function automatic int get16(const ref bytes_t block, input int offset);
    if (offset + 1 >= block.size()) return -1;
    return {block[offset + 1], block[offset]};
  endfunction

  function automatic longint get32(const ref bytes_t block, input int offset);
    if (offset + 3 >= block.size()) return -1;
    return {block[offset + 3], block[offset + 2], block[offset + 1], block[offset]};
  endfunction

  // The IN block that holds the datagrams, by the layout rules
  function automatic bytes_t build_in_block(packet_c datagrams[$], settings_t settings, int sequence_number);
    bytes_t block;
    int offsets[$];
    int position = header_length(settings.ntb32);
    int ndp_offset;
    int ndp_len;
    int block_length;
    int entry;
    foreach (datagrams[index]) begin
      int start = align_offset(position, settings);
      offsets.push_back(start);
      position = start + datagrams[index].data.size();
    end
    ndp_offset = roundup16(position);
    ndp_len = ndp_length(settings.ntb32, datagrams.size() + 1);
    block_length = ndp_offset + ndp_len;
    for (int index = 0; index < block_length; index++) block.push_back(8'h00);
    put32(block, 0, settings.ntb32 ? NTH32_SIGNATURE : NTH16_SIGNATURE);
    put16(block, 4, header_length(settings.ntb32));
    put16(block, 6, sequence_number);
    if (settings.ntb32) begin
      put32(block, 8, block_length);
      put32(block, 12, ndp_offset);
    end else begin
      put16(block, 8, block_length);
      put16(block, 10, ndp_offset);
    end
    foreach (datagrams[index]) begin
      foreach (datagrams[index].data[byte_index]) block[offsets[index] + byte_index] = datagrams[index].data[byte_index];
    end
    put32(block, ndp_offset, settings.ntb32 ? NDP32_SIGNATURE : NDP16_SIGNATURE);
    put16(block, ndp_offset + 4, ndp_len);
    entry = ndp_offset + (settings.ntb32 ? 16 : 8);
    foreach (datagrams[index]) begin
      if (settings.ntb32) begin
        put32(block, entry, offsets[index]);
        put32(block, entry + 4, datagrams[index].data.size());
        entry += 8;
      end else begin
        put16(block, entry, offsets[index]);
        put16(block, entry + 2, datagrams[index].data.size());
        entry += 4;
      end
    end
    return block;
  endfunction

  // A well-formed OUT block with the datagrams at 4-byte steps and one NDP after them
  function automatic bytes_t build_out_block(packet_c datagrams[$], bit ntb32, int sequence_number);
    bytes_t block;
    int offsets[$];
    int head = header_length(ntb32);
    int position = head;
    int ndp_offset;
    int ndp_len;
    for (int index = 0; index < head; index++) block.push_back(8'h00);
    foreach (datagrams[index]) begin
      while (position % 4 != 0) begin
        block.push_back(8'hA5);
        position++;
      end
      offsets.push_back(position);
      foreach (datagrams[index].data[byte_index]) block.push_back(datagrams[index].data[byte_index]);
      position += datagrams[index].data.size();
    end
    while (position % 4 != 0) begin
      block.push_back(8'h00);
      position++;
    end
    ndp_offset = position;
    ndp_len = ndp_length(ntb32, datagrams.size() + 1);
    for (int index = 0; index < ndp_len; index++) block.push_back(8'h00);
    put32(block, 0, ntb32 ? NTH32_SIGNATURE : NTH16_SIGNATURE);
    put16(block, 4, head);
    put16(block, 6, sequence_number);
    if (ntb32) begin
      put32(block, 8, block.size());
      put32(block, 12, ndp_offset);
      put32(block, ndp_offset, NDP32_SIGNATURE);
    end else begin
      put16(block, 8, block.size());
      put16(block, 10, ndp_offset);
      put32(block, ndp_offset, NDP16_SIGNATURE);
    end
    put16(block, ndp_offset + 4, ndp_len);
    foreach (datagrams[index]) begin
      if (ntb32) begin
        put32(block, ndp_offset + 16 + 8 * index, offsets[index]);
        put32(block, ndp_offset + 20 + 8 * index, datagrams[index].data.size());
      end else begin
        put16(block, ndp_offset + 8 + 4 * index, offsets[index]);
        put16(block, ndp_offset + 10 + 4 * index, datagrams[index].data.size());
      end
    end
    return block;
  endfunction

  // First differing byte, or -1 when equal
  function automatic int first_difference(const ref bytes_t seen, const ref bytes_t expected);
    int common = seen.size() < expected.size() ? seen.size() : expected.size();
    for (int index = 0; index < common; index++) begin
      if (seen[index] != expected[index]) return index;
    end
    if (seen.size() != expected.size()) return common;
    return -1;
  endfunction

  function automatic string counter_name(int number);
    case (number)
      RX_FRAMES: return "rx_frames";
      IN_DATAGRAMS: return "in_datagrams";
      IN_BLOCKS: return "in_blocks";
      IN_DROP_MAC: return "in_drop_mac";
      IN_CSUM_ERRORS: return "in_csum_errors";
      IN_DROP_LENGTH: return "in_drop_length";
      IN_DROP_RESET: return "in_drop_reset";
      OUT_BLOCKS: return "out_blocks";
      OUT_DATAGRAMS: return "out_datagrams";
      OUT_BAD_BLOCKS: return "out_bad_blocks";
      OUT_DROP: return "out_drop";
      CONFIG_PACKETS: return "config_packets";
      default: return "unknown";
    endcase
  endfunction

endpackage
