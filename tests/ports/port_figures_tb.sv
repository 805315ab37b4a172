// Directed port measurements

`timescale 1ns / 1ps

module port_figures_tb;
  import ncm_tb_pkg::*;

  parameter int DESC_DEPTH = 16;

  // clocks and resets
  logic core_clk;
  logic mac_clk;
  logic core_rst_n;
  logic mac_rst_n;
  real core_period;
  real mac_period;
  longint core_edges;
  longint mac_edges;

  // ports
  logic [127:0] usb_in_tdata;
  logic [15:0] usb_in_tkeep;
  logic usb_in_tlast;
  logic usb_in_tuser;
  logic usb_in_tvalid;
  logic usb_in_tready;
  logic [127:0] usb_out_tdata;
  logic [15:0] usb_out_tkeep;
  logic usb_out_tlast;
  logic usb_out_tuser;
  logic usb_out_tvalid;
  logic usb_out_tready;
  logic [63:0] mac_rx_tdata;
  logic [7:0] mac_rx_tkeep;
  logic mac_rx_tlast;
  logic mac_rx_tuser;
  logic mac_rx_tvalid;
  logic mac_rx_tready;
  logic [63:0] mac_tx_tdata;
  logic [7:0] mac_tx_tkeep;
  logic mac_tx_tlast;
  logic mac_tx_tuser;
  logic mac_tx_tvalid;
  logic mac_tx_tready;
  logic [15:0] scan_out;

  ncm_engine #(.DESC_DEPTH(DESC_DEPTH)) dut (
    .core_clk(core_clk),
    .mac_clk(mac_clk),
    .core_rst_n(core_rst_n),
    .mac_rst_n(mac_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .usb_in_tdata(usb_in_tdata),
    .usb_in_tkeep(usb_in_tkeep),
    .usb_in_tlast(usb_in_tlast),
    .usb_in_tuser(usb_in_tuser),
    .usb_in_tvalid(usb_in_tvalid),
    .usb_in_tready(usb_in_tready),
    .usb_out_tdata(usb_out_tdata),
    .usb_out_tkeep(usb_out_tkeep),
    .usb_out_tlast(usb_out_tlast),
    .usb_out_tuser(usb_out_tuser),
    .usb_out_tvalid(usb_out_tvalid),
    .usb_out_tready(usb_out_tready),
    .mac_rx_tdata(mac_rx_tdata),
    .mac_rx_tkeep(mac_rx_tkeep),
    .mac_rx_tlast(mac_rx_tlast),
    .mac_rx_tuser(mac_rx_tuser),
    .mac_rx_tvalid(mac_rx_tvalid),
    .mac_rx_tready(mac_rx_tready),
    .mac_tx_tdata(mac_tx_tdata),
    .mac_tx_tkeep(mac_tx_tkeep),
    .mac_tx_tlast(mac_tx_tlast),
    .mac_tx_tuser(mac_tx_tuser),
    .mac_tx_tvalid(mac_tx_tvalid),
    .mac_tx_tready(mac_tx_tready)
  );

  // ---------------------------------------------------------------------------
  // Errors

  string case_name;
  int error_count;

  function automatic void fail(string text);
    error_count++;
    $display("[ports] %0.3f ns ERROR %s", $realtime, text);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint wanted);
    if (seen != wanted) fail($sformatf("%s is %0d, expected %0d", what, seen, wanted));
    else $display("[ports] %s: %0d", what, seen);
  endfunction

  function automatic void finish_bench();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d error(s)", case_name, error_count);
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    core_clk = 0;
    mac_clk = 0;
    core_period = 0.909;
    mac_period = 2.56;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("mac_period_ns=%f", mac_period));
  end

  initial begin
    real high_phase;
    #0.001;
    high_phase = real'($rtoi(core_period * 500.0)) / 1000.0;
    forever begin
      #(core_period - high_phase) core_clk = 1;
      #(high_phase) core_clk = 0;
    end
  end

  initial begin
    real high_phase;
    #0.378;
    high_phase = real'($rtoi(mac_period * 500.0)) / 1000.0;
    forever begin
      #(mac_period - high_phase) mac_clk = 1;
      #(high_phase) mac_clk = 0;
    end
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic mac_wait(int cycles);
    repeat (cycles) @(posedge mac_clk);
  endtask

  // ---------------------------------------------------------------------------
  // USB OUT source: back to back, tuser as the packet says on its first beat
  // and as user_all says on the others

  packet_c out_queue[$];
  packet_c out_packet;
  int out_position;
  longint out_beats;

  always @(posedge core_clk) begin
    automatic bit handshake = usb_out_tvalid && usb_out_tready;
    if (handshake) begin
      out_beats++;
      out_position += 16;
      if (out_position >= out_packet.data.size()) out_packet = null;
    end
    if (!usb_out_tvalid || handshake) begin
      if (out_packet == null && out_queue.size() > 0) begin
        out_packet = out_queue.pop_front();
        out_position = 0;
      end
      if (out_packet != null) begin
        automatic logic [127:0] data = '0;
        automatic logic [15:0] keep = '0;
        for (int lane = 0; lane < 16; lane++) begin
          if (out_position + lane < out_packet.data.size()) begin
            data[lane * 8 +: 8] = out_packet.data[out_position + lane];
            keep[lane] = 1'b1;
          end
        end
        usb_out_tdata <= data;
        usb_out_tkeep <= keep;
        usb_out_tlast <= out_position + 16 >= out_packet.data.size();
        usb_out_tuser <= out_position == 0 ? out_packet.user : out_packet.user_all;
        usb_out_tvalid <= 1'b1;
      end else begin
        usb_out_tvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // USB IN sink: every packet with the core_clk edge of its first beat

  class record_c;
    bytes_t data;
    bit user;
    longint start_edge;
    realtime start_time;
    realtime end_time;
  endclass

  record_c in_records[$];
  record_c in_open;
  bit in_ready;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (usb_in_tvalid && usb_in_tready) begin
      if (in_open == null) begin
        in_open = new();
        in_open.user = usb_in_tuser;
        in_open.start_edge = core_edges;
        in_open.start_time = $realtime;
      end
      for (int lane = 0; lane < 16; lane++) begin
        if (usb_in_tkeep[lane]) in_open.data.push_back(usb_in_tdata[lane * 8 +: 8]);
      end
      if (usb_in_tlast) begin
        in_open.end_time = $realtime;
        in_records.push_back(in_open);
        in_open = null;
      end
    end
    usb_in_tready <= in_ready;
  end

  function automatic int block_datagrams(record_c record);
    bit ntb32 = get32(record.data, 0) == NTH32_SIGNATURE;
    int ndp = ntb32 ? int'(get32(record.data, 12)) : get16(record.data, 10);
    int length = get16(record.data, ndp + 4);
    return ntb32 ? (length - 16) / 8 - 1 : (length - 8) / 4 - 1;
  endfunction

  function automatic bytes_t block_datagram(record_c record, int number);
    bytes_t datagram;
    bit ntb32 = get32(record.data, 0) == NTH32_SIGNATURE;
    int ndp = ntb32 ? int'(get32(record.data, 12)) : get16(record.data, 10);
    int entry = ndp + (ntb32 ? 16 + 8 * number : 8 + 4 * number);
    int index = ntb32 ? int'(get32(record.data, entry)) : get16(record.data, entry);
    int length = ntb32 ? int'(get32(record.data, entry + 4)) : get16(record.data, entry + 2);
    for (int offset = 0; offset < length; offset++) datagram.push_back(record.data[index + offset]);
    return datagram;
  endfunction

  function automatic bit same(bytes_t seen, bytes_t expected);
    return first_difference(seen, expected) < 0;
  endfunction

  function automatic longint counter(record_c response, int number);
    return get32(response.data, 16 + 4 * number);
  endfunction

  // ---------------------------------------------------------------------------
  // MAC RX source: back to back, tuser from user on the last beat and from
  // user_all on the others; the core_clk edge count at each frame's last word

  packet_c rx_queue[$];
  packet_c rx_frame;
  int rx_position;
  longint rx_last_edges[$];
  realtime rx_last_times[$];
  realtime rx_first_times[$];
  int rx_valid_pct;
  longint rx_stall_cycles;
  bit rx_measure;

  always @(posedge mac_clk) begin
    automatic bit handshake = mac_rx_tvalid && mac_rx_tready;
    mac_edges = mac_edges + 1;
    if (rx_measure && mac_rx_tvalid && !mac_rx_tready) rx_stall_cycles++;
    if (handshake) begin
      if (rx_position == 0) rx_first_times.push_back($realtime);
      rx_position += 8;
      if (rx_position >= rx_frame.data.size()) begin
        rx_last_edges.push_back(core_edges);
        rx_last_times.push_back($realtime);
        rx_frame = null;
      end
    end
    if (!mac_rx_tvalid || handshake) begin
      if (rx_frame == null && rx_queue.size() > 0) begin
        rx_frame = rx_queue.pop_front();
        rx_position = 0;
      end
      if (rx_frame != null && (rx_valid_pct >= 100 || random32() % 100 < rx_valid_pct)) begin
        automatic logic [63:0] data = '0;
        automatic logic [7:0] keep = '0;
        automatic bit last = rx_position + 8 >= rx_frame.data.size();
        for (int lane = 0; lane < 8; lane++) begin
          if (rx_position + lane < rx_frame.data.size()) begin
            data[lane * 8 +: 8] = rx_frame.data[rx_position + lane];
            keep[lane] = 1'b1;
          end
        end
        mac_rx_tdata <= data;
        mac_rx_tkeep <= keep;
        mac_rx_tlast <= last;
        mac_rx_tuser <= last ? rx_frame.user : rx_frame.user_all;
        mac_rx_tvalid <= 1'b1;
      end else begin
        mac_rx_tvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MAC TX sink: ready at 1, or paced to line rate with the wire overhead

  localparam int WIRE_OVERHEAD = 24;

  bytes_t tx_frames[$];
  bytes_t tx_bytes;
  bit tx_ready;
  bit tx_pace;
  int tx_idle;
  int tx_debt;
  int tx_expected;
  longint tx_first_edge;
  longint tx_last_edge;
  longint tx_idle_cycles;
  longint tx_gap_cycles;

  always @(posedge mac_clk) begin
    if (mac_tx_tvalid && mac_tx_tready) begin
      if (tx_frames.size() == 0 && tx_bytes.size() == 0) tx_first_edge = mac_edges;
      for (int lane = 0; lane < 8; lane++) begin
        if (mac_tx_tkeep[lane]) tx_bytes.push_back(mac_tx_tdata[lane * 8 +: 8]);
      end
      if (mac_tx_tlast) begin
        if (tx_pace) begin
          tx_debt += tx_bytes.size() + WIRE_OVERHEAD - 8 * ((tx_bytes.size() + 7) / 8);
          while (tx_debt >= 8) begin
            tx_debt -= 8;
            tx_idle++;
          end
        end
        tx_frames.push_back(tx_bytes);
        tx_bytes.delete();
        tx_last_edge = mac_edges;
      end
    end else if (!mac_tx_tvalid && (tx_frames.size() > 0 || tx_bytes.size() > 0) && tx_frames.size() < tx_expected) begin
      tx_idle_cycles++;
      if (tx_bytes.size() > 0) tx_gap_cycles++;
    end
    if (tx_idle > 0) begin
      tx_idle--;
      mac_tx_tready <= 1'b0;
    end else begin
      mac_tx_tready <= tx_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Frames

  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // One's complement sum of 16-bit big-endian words, folded
  function automatic int ones_sum(bytes_t data, int from, int count, int start);
    int sum = start;
    for (int index = 0; index < count; index += 2) begin
      int word = data[from + index] << 8;
      if (index + 1 < count) word |= data[from + index + 1];
      sum += word;
      sum = (sum & 16'hFFFF) + (sum >> 16);
    end
    return sum;
  endfunction

  // A frame with an EtherType that the engine neither checks nor fills
  function automatic packet_c raw_frame(int length);
    packet_c frame = new();
    for (int index = 0; index < length; index++) frame.data.push_back(8'(random32()));
    if (length >= 14) begin
      frame.data[12] = 8'h88;
      frame.data[13] = 8'hB5;
    end
    return frame;
  endfunction

  // Field modes of an IPv4 TCP or UDP frame
  localparam int FIELD_RIGHT = 0;
  localparam int FIELD_WRONG = 1;
  localparam int FIELD_ZERO_AS_FFFF = 2;
  localparam int FIELD_ZERO_AS_0000 = 3;
  localparam int SHORT_RANDOM = 4;
  localparam int SHORT_SUM_FFFF = 5;

  // IPv4 frame with a valid header and l4_length bytes of TCP or UDP
  function automatic packet_c ipv4_frame(int protocol, int l4_length, int mode);
    packet_c frame = new();
    int total = 20 + l4_length;
    int field = protocol == 6 ? 16 : 6;
    int l4 = 34;
    int sum;
    int pseudo;
    for (int index = 0; index < 14 + total; index++) frame.data.push_back(8'(random32()));
    frame.data[12] = 8'h08;
    frame.data[13] = 8'h00;
    frame.data[14] = 8'h45;
    frame.data[16] = 8'(total >> 8);
    frame.data[17] = 8'(total);
    frame.data[20] = 8'h00;
    frame.data[21] = 8'h00;
    frame.data[23] = 8'(protocol);
    frame.data[24] = 8'h00;
    frame.data[25] = 8'h00;
    sum = ones_sum(frame.data, 14, 20, 0);
    frame.data[24] = 8'(~sum >> 8);
    frame.data[25] = 8'(~sum);
    if (protocol == 17 && l4_length >= 8) begin
      frame.data[l4 + 4] = 8'(l4_length >> 8);
      frame.data[l4 + 5] = 8'(l4_length);
    end
    // pseudo-header: addresses, protocol and L4 length
    pseudo = ones_sum(frame.data, 26, 8, protocol + l4_length);
    if (mode == SHORT_RANDOM) begin
      if (ones_sum(frame.data, l4, l4_length, pseudo) == 16'hFFFF) frame.data[l4] ^= 8'h01;
      return frame;
    end
    if (mode == SHORT_SUM_FFFF) begin
      int adjust = l4 + ((l4_length - 2) & ~1);
      frame.data[adjust] = 8'h00;
      frame.data[adjust + 1] = 8'h00;
      sum = ones_sum(frame.data, l4, l4_length, pseudo);
      frame.data[adjust] = 8'(~sum >> 8);
      frame.data[adjust + 1] = 8'(~sum);
      return frame;
    end
    frame.data[l4 + field] = 8'h00;
    frame.data[l4 + field + 1] = 8'h00;
    if (mode == FIELD_ZERO_AS_FFFF || mode == FIELD_ZERO_AS_0000) begin
      // the first payload word makes the computed checksum 0
      int adjust = l4 + (protocol == 6 ? 20 : 8);
      frame.data[adjust] = 8'h00;
      frame.data[adjust + 1] = 8'h00;
      sum = ones_sum(frame.data, l4, l4_length, pseudo);
      frame.data[adjust] = 8'(~sum >> 8);
      frame.data[adjust + 1] = 8'(~sum);
      sum = mode == FIELD_ZERO_AS_FFFF ? 16'h0000 : 16'hFFFF;
    end else begin
      sum = ones_sum(frame.data, l4, l4_length, pseudo);
      if (protocol == 17 && (~sum & 16'hFFFF) == 0) sum = 16'h0000;
      if (mode == FIELD_WRONG) sum ^= 16'h0100;
    end
    frame.data[l4 + field] = 8'(~sum >> 8);
    frame.data[l4 + field + 1] = 8'(~sum);
    return frame;
  endfunction

  // ---------------------------------------------------------------------------
  // Packets and waiting

  function automatic settings_t quiet_settings();
    settings_t settings = default_settings();
    settings.timeout = 0;
    return settings;
  endfunction

  function automatic void send_config(int command, int tag, settings_t settings);
    out_queue.push_back(config_packet(command, tag, settings));
  endfunction

  function automatic void send_block(packet_c datagrams[$], bit ntb32);
    packet_c block = new();
    block.data = build_out_block(datagrams, ntb32, 0);
    out_queue.push_back(block);
  endfunction

  task automatic wait_records(int count, int limit = 200000);
    int cycles = 0;
    while (in_records.size() < count) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("timed out waiting for usb_in packet %0d", count));
        finish_bench();
      end
    end
  endtask

  task automatic wait_tx(int count, int limit = 400000);
    int cycles = 0;
    while (tx_frames.size() < count) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("timed out waiting for mac_tx frame %0d (%0d seen)", count, tx_frames.size()));
        finish_bench();
      end
    end
  endtask

  // Asks for a response and returns it
  task automatic response(int tag, output record_c record);
    int first = in_records.size();
    send_config(2, tag, quiet_settings());
    forever begin
      wait_records(first + 1);
      record = in_records[first];
      if (record.user && record.data[1] == 8'(tag)) return;
      first++;
    end
  endtask

  task automatic apply(settings_t settings);
    send_config(1, 0, settings);
    core_wait(40);
  endtask

  // ---------------------------------------------------------------------------
  // Cases

  // A configuration packet behind a request whose response waits for usb_in
  task automatic case_config_hold();
    settings_t old_settings = quiet_settings();
    settings_t new_settings = quiet_settings();
    packet_c datagrams[$];
    longint beats_before;
    int first;
    record_c held_block;
    record_c first_response;
    record_c second_response;
    record_c late_block;
    new_settings.ntb32 = 1;
    apply(old_settings);
    // a block presented on usb_in and held there
    in_ready = 0;
    rx_queue.push_back(raw_frame(100));
    core_wait(200);
    send_config(4, 0, old_settings);
    while (!usb_in_tvalid) @(posedge core_clk);
    core_wait(20);
    first = in_records.size();
    // a request, a settings write and an OUT block, back to back
    beats_before = out_beats;
    send_config(2, 8'h11, old_settings);
    send_config(1, 0, new_settings);
    datagrams.push_back(ipv4_frame(17, 40, FIELD_RIGHT));
    send_block(datagrams, 1);
    core_wait(300);
    expect_equal("config_hold: usb_out beats taken while the response waits", out_beats - beats_before, 3);
    if (usb_out_tready !== 1'b0) fail("config_hold: usb_out_tready is not 0 while the response waits");
    // a frame that arrives now lands with the old settings
    rx_queue.push_back(raw_frame(80));
    core_wait(400);
    in_ready = 1;
    core_wait(100);
    send_config(6, 8'h22, old_settings);
    wait_records(first + 4);
    wait_tx(1);
    held_block = in_records[first];
    first_response = in_records[first + 1];
    if (held_block.user || !first_response.user || first_response.data[1] != 8'h11)
      fail("config_hold: the held block and then response 0x11 were not first");
    expect_equal("config_hold: format bit of response 0x11", first_response.data[2] & 1, 0);
    for (int index = first + 2; index < first + 4; index++) begin
      if (in_records[index].user) second_response = in_records[index];
      else late_block = in_records[index];
    end
    if (second_response == null || late_block == null) begin
      fail("config_hold: no second response and late block");
      return;
    end
    expect_equal("config_hold: format bit of response 0x22", second_response.data[2] & 1, 1);
    expect_equal("config_hold: NTH32 signature on the block of the frame that arrived meanwhile",
                 get32(late_block.data, 0) == NTH32_SIGNATURE, 0);
    expect_equal("config_hold: OUT datagrams sent", tx_frames.size(), 1);
  endtask

  // OUT blocks while neither parse half is free
  task automatic case_land_full();
    longint beats_before;
    settings_t settings = quiet_settings();
    for (int round = 0; round < 2; round++) begin
      int sent = tx_frames.size();
      tx_ready = 0;
      for (int block = 0; block < 2; block++) begin
        packet_c datagrams[$];
        datagrams.push_back(raw_frame(1400));
        send_block(datagrams, 0);
      end
      core_wait(600);
      beats_before = out_beats;
      if (round == 1) send_config(1, 0, settings);
      begin
        packet_c datagrams[$];
        datagrams.push_back(raw_frame(1400));
        send_block(datagrams, 0);
      end
      core_wait(400);
      expect_equal($sformatf("land_full: usb_out beats taken with both halves busy, %0s",
                             round == 0 ? "block alone" : "one-beat configuration packet ahead of the block"),
                   out_beats - beats_before, round == 0 ? 2 : 3);
      if (usb_out_tready !== 1'b0) fail("land_full: usb_out_tready is not 0");
      tx_ready = 1;
      tx_expected = sent + 3;
      wait_tx(sent + 3);
    end
  endtask

  // Idle mac_tx cycles on back-to-back OUT blocks of 60-byte UDP datagrams
  task automatic case_tx_idle();
    settings_t settings = quiet_settings();
    int blocks = 240;
    int per_block = 1;
    int fill = 1;
    packet_c sent[$];
    longint span;
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("datagrams=%d", per_block));
    void'($value$plusargs("fill=%d", fill));
    tx_pace = $test$plusargs("pace");
    settings.fill = fill;
    apply(settings);
    for (int block = 0; block < blocks; block++) begin
      packet_c datagrams[$];
      for (int index = 0; index < per_block; index++) begin
        packet_c frame = ipv4_frame(17, 26, FIELD_RIGHT);
        datagrams.push_back(frame);
        sent.push_back(frame);
      end
      send_block(datagrams, 0);
    end
    tx_expected = blocks * per_block;
    wait_tx(tx_expected);
    foreach (sent[index]) begin
      if (!same(tx_frames[index], sent[index].data)) fail($sformatf("tx_idle: frame %0d differs", index));
    end
    span = tx_last_edge - tx_first_edge + 1;
    $display("[ports] tx_idle: %0d blocks of %0d datagram(s) of 60 bytes, fill %0d, %0s: %0d mac_clk cycles, %0.1f core_clk cycles a block",
             blocks, per_block, fill, tx_pace ? "mac_tx paced to line rate" : "mac_tx_tready at 1", span,
             real'(span) * mac_period / core_period / real'(blocks));
    $display("FIGURE tx_idle_cycles %0d", tx_idle_cycles);
    $display("FIGURE tx_gap_cycles %0d", tx_gap_cycles);
  endtask

  // Stalls of mac_rx on back-to-back frames with usb_in_tready at 1
  task automatic case_rx_stall();
    settings_t settings = quiet_settings();
    int frames = 600;
    int length = 14;
    int limit = 1;
    int datagrams = 0;
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("limit=%d", limit));
    settings.limit = limit;
    settings.timeout = 4;
    apply(settings);
    rx_measure = 1;
    for (int index = 0; index < frames; index++) rx_queue.push_back(raw_frame(length));
    while (rx_last_edges.size() < frames) @(posedge core_clk);
    rx_measure = 0;
    core_wait(2000);
    foreach (in_records[index]) datagrams += block_datagrams(in_records[index]);
    expect_equal("rx_stall: datagrams in IN blocks", datagrams, frames);
    $display("[ports] rx_stall: %0d frames of %0d bytes, datagram limit %0d, DESC_DEPTH %0d, %0d blocks",
             frames, length, limit, DESC_DEPTH, in_records.size());
    $display("FIGURE rx_stall_cycles %0d", rx_stall_cycles);
  endtask

  // Idle timeout seen at the ports: last word on mac_rx to first beat on usb_in,
  // less timeout x 16 and less n, the number of datagrams in the block, in
  // core_clk edges and in core_clk periods. Blocks whose first frame starts on
  // mac_rx while an earlier packet is still on usb_in are counted apart.
  task automatic case_timeout();
    settings_t settings = quiet_settings();
    int timeouts[5] = '{1, 2, 3, 6, 64};
    int lengths[6] = '{14, 60, 65, 200, 64, 15};
    int percents[2] = '{100, 30};
    longint extra_low = 1000;
    longint extra_high = -1000;
    real time_low = 1000.0;
    real time_high = -1000.0;
    real behind_high = -1000.0;
    int samples = 0;
    int behind = 0;
    int most = 0;
    foreach (percents[p]) begin
      rx_valid_pct = percents[p];
      foreach (timeouts[t]) begin
        settings.timeout = timeouts[t];
        settings.ntb32 = t % 2;
        settings.divisor_log2 = t;
        settings.remainder = 3 * t;
        apply(settings);
        for (int n = 1; n <= 32; n++) begin
          for (int phase = 0; phase < 3; phase++) begin
            int count = in_records.size();
            int datagrams;
            record_c last;
            longint extra;
            real periods;
            mac_wait(phase);
            core_wait(phase);
            // up to four frames of 14 to 1,518 bytes, or up to 32 short ones
            for (int k = 0; k < n; k++)
              rx_queue.push_back(raw_frame(n <= 4 ? ((k + phase) % 2 ? 1518 : 14 + 97 * k)
                                                  : lengths[(k + phase + n) % 6]));
            wait_records(count + 1);
            while (rx_queue.size() > 0 || rx_frame != null) core_wait(1);
            core_wait(16 * timeouts[t] + 200);
            while (in_open != null) core_wait(1);
            last = in_records[in_records.size() - 1];
            datagrams = block_datagrams(last);
            extra = last.start_edge - rx_last_edges[rx_last_edges.size() - 1] - 16 * timeouts[t] - datagrams;
            periods = (last.start_time - rx_last_times[rx_last_times.size() - 1]) / core_period
                      - 16.0 * timeouts[t] - datagrams;
            if (in_records.size() >= 2 &&
                in_records[in_records.size() - 2].end_time >= rx_first_times[rx_first_times.size() - datagrams]) begin
              behind++;
              if (periods > behind_high) behind_high = periods;
            end else begin
              if (extra < extra_low) extra_low = extra;
              if (extra > extra_high) extra_high = extra;
              if (periods < time_low) time_low = periods;
              if (periods > time_high) time_high = periods;
              if (datagrams > most) most = datagrams;
              samples++;
            end
            core_wait(20);
          end
        end
      end
    end
    rx_valid_pct = 100;
    $display("[ports] timeout: %0d blocks of 1 to %0d datagrams with usb_in idle at their first frame, first beat on usb_in %0d to %0d core_clk edges (%0.2f to %0.2f periods) beyond timeout x 16 + n after the last mac_rx word",
             samples, most, extra_low, extra_high, time_low, time_high);
    $display("[ports] timeout: %0d blocks whose first frame started while an earlier packet was on usb_in, up to %0.2f periods beyond timeout x 16 + n",
             behind, behind_high);
    $display("FIGURE timeout_extra_min %0d", extra_low);
    $display("FIGURE timeout_extra_max %0d", extra_high);
  endtask

  // A flush that finds the open block empty
  task automatic case_flush_empty();
    apply(quiet_settings());
    send_config(4, 0, quiet_settings());
    core_wait(300);
    rx_queue.push_back(raw_frame(100));
    core_wait(5000);
    expect_equal("flush_empty: usb_in packets 5,000 cycles after a frame that followed the flush", in_records.size(), 0);
    send_config(4, 0, quiet_settings());
    wait_records(1);
    expect_equal("flush_empty: datagrams in the block of the next flush", block_datagrams(in_records[0]), 1);
  endtask

  // An NTB16 block whose block length is 0
  task automatic case_block_length0();
    packet_c datagrams[$];
    packet_c block = new();
    record_c reply_first;
    record_c reply_last;
    apply(quiet_settings());
    response(1, reply_first);
    datagrams.push_back(ipv4_frame(17, 40, FIELD_RIGHT));
    block.data = build_out_block(datagrams, 0, 0);
    put16(block.data, 8, 0);
    out_queue.push_back(block);
    core_wait(2000);
    response(2, reply_last);
    expect_equal("block_length0: out_bad_blocks rise", counter(reply_last, OUT_BAD_BLOCKS) - counter(reply_first, OUT_BAD_BLOCKS), 1);
    expect_equal("block_length0: out_datagrams rise", counter(reply_last, OUT_DATAGRAMS) - counter(reply_first, OUT_DATAGRAMS), 0);
    expect_equal("block_length0: mac_tx frames", tx_frames.size(), 0);
    send_block(datagrams, 0);
    tx_expected = 1;
    wait_tx(1);
    expect_equal("block_length0: next block's datagram matches", same(tx_frames[0], datagrams[0].data), 1);
  endtask

  // Flags bits 7:4 written as 1
  task automatic case_flags_high();
    settings_t settings = quiet_settings();
    packet_c packet = config_packet(1, 0, settings);
    record_c reply;
    packet.data[2] = 8'hF2;
    out_queue.push_back(packet);
    core_wait(40);
    response(3, reply);
    expect_equal("flags_high: response byte 2 after flags 0xF2 were written", reply.data[2], 8'h02);
  endtask

  // When a TCP or UDP checksum passes verification
  task automatic case_checksum();
    settings_t settings = quiet_settings();
    packet_c frames[$];
    bit kept[$];
    string names[$];
    record_c reply_first;
    record_c reply_last;
    bytes_t seen[$];
    settings.drop = 1;
    apply(settings);
    response(1, reply_first);
    frames.push_back(ipv4_frame(6, 40, FIELD_RIGHT));        kept.push_back(1); names.push_back("TCP, right field");
    frames.push_back(ipv4_frame(6, 40, FIELD_WRONG));        kept.push_back(0); names.push_back("TCP, wrong field");
    frames.push_back(ipv4_frame(6, 40, FIELD_ZERO_AS_FFFF)); kept.push_back(1); names.push_back("TCP, 0 computed, field 0xFFFF");
    frames.push_back(ipv4_frame(6, 40, FIELD_ZERO_AS_0000)); kept.push_back(1); names.push_back("TCP, 0 computed, field 0x0000");
    frames.push_back(ipv4_frame(17, 40, FIELD_ZERO_AS_FFFF)); kept.push_back(1); names.push_back("UDP, 0 computed, field 0xFFFF");
    frames.push_back(ipv4_frame(6, 10, SHORT_RANDOM));       kept.push_back(0); names.push_back("TCP, 10-byte payload");
    frames.push_back(ipv4_frame(6, 10, SHORT_SUM_FFFF));     kept.push_back(1); names.push_back("TCP, 10-byte payload summing to 0xFFFF");
    frames.push_back(ipv4_frame(17, 4, SHORT_RANDOM));       kept.push_back(0); names.push_back("UDP, 4-byte payload");
    frames.push_back(ipv4_frame(17, 6, SHORT_SUM_FFFF));     kept.push_back(1); names.push_back("UDP, 6-byte payload summing to 0xFFFF");
    foreach (frames[index]) rx_queue.push_back(frames[index]);
    core_wait(1000);
    send_config(4, 0, settings);
    wait_records(2);
    for (int index = 1; index < in_records.size(); index++) begin
      if (!in_records[index].user) begin
        for (int number = 0; number < block_datagrams(in_records[index]); number++)
          seen.push_back(block_datagram(in_records[index], number));
      end
    end
    foreach (frames[index]) begin
      bit found = 0;
      foreach (seen[number]) if (same(seen[number], frames[index].data)) found = 1;
      if (found != kept[index]) fail($sformatf("checksum: %s was %s", names[index], found ? "kept" : "dropped"));
      else $display("[ports] checksum: %s %s", names[index], found ? "passes" : "fails");
    end
    response(2, reply_last);
    expect_equal("checksum: in_csum_errors rise", counter(reply_last, IN_CSUM_ERRORS) - counter(reply_first, IN_CSUM_ERRORS), 3);
  endtask

  // tuser on the beats where the ports do not read it
  task automatic case_tuser_other();
    settings_t settings = quiet_settings();
    packet_c datagrams[$];
    packet_c block = new();
    packet_c config_long;
    packet_c frame;
    record_c reply_first;
    record_c reply_last;
    apply(settings);
    response(1, reply_first);
    // an OUT block with tuser at 1 on every beat but the first
    datagrams.push_back(raw_frame(200));
    block.data = build_out_block(datagrams, 0, 0);
    block.user_all = 1;
    out_queue.push_back(block);
    // a two-beat configuration packet with tuser at 0 on its second beat
    settings.limit = 7;
    config_long = config_packet(1, 0, settings);
    repeat (16) config_long.data.push_back(8'hFF);
    out_queue.push_back(config_long);
    // a frame with tuser at 1 on every beat but the last
    frame = raw_frame(100);
    frame.user_all = 1;
    rx_queue.push_back(frame);
    core_wait(1000);
    send_config(4, 0, settings);
    core_wait(500);
    response(2, reply_last);
    tx_expected = 1;
    wait_tx(1);
    expect_equal("tuser_other: OUT datagram sent from the block with tuser on later beats",
                 same(tx_frames[0], datagrams[0].data), 1);
    expect_equal("tuser_other: config_packets rise", counter(reply_last, CONFIG_PACKETS) - counter(reply_first, CONFIG_PACKETS), 3);
    expect_equal("tuser_other: datagram limit after the two-beat packet", reply_last.data[7], 7);
    expect_equal("tuser_other: in_datagrams rise", counter(reply_last, IN_DATAGRAMS) - counter(reply_first, IN_DATAGRAMS), 1);
    expect_equal("tuser_other: in_drop_mac rise", counter(reply_last, IN_DROP_MAC) - counter(reply_first, IN_DROP_MAC), 0);
  endtask

  // in_blocks for a block that closed before a response but was sent after it
  task automatic case_in_blocks();
    record_c reply_first;
    record_c reply;
    int first;
    apply(quiet_settings());
    response(1, reply_first);
    first = in_records.size();
    in_ready = 0;
    rx_queue.push_back(raw_frame(300));
    core_wait(300);
    send_config(4, 0, quiet_settings());
    while (!usb_in_tvalid) @(posedge core_clk);
    rx_queue.push_back(raw_frame(300));
    core_wait(300);
    send_config(4, 0, quiet_settings());
    core_wait(300);
    send_config(2, 5, quiet_settings());
    core_wait(300);
    in_ready = 1;
    wait_records(first + 3);
    reply = in_records[first + 1];
    if (in_records[first].user || !reply.user || in_records[first + 2].user)
      fail("in_blocks: the order on usb_in is not block, response, block");
    expect_equal("in_blocks: rise in the response between the two blocks", counter(reply, IN_BLOCKS) - counter(reply_first, IN_BLOCKS), 1);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    error_count = 0;
    core_edges = 0;
    mac_edges = 0;
    random_state = 32'h1F2E3D4C;
    out_beats = 0;
    out_packet = null;
    in_open = null;
    in_ready = 1;
    rx_frame = null;
    rx_stall_cycles = 0;
    rx_valid_pct = 100;
    rx_measure = 0;
    tx_ready = 1;
    tx_pace = 0;
    tx_idle = 0;
    tx_debt = 0;
    tx_expected = 0;
    tx_idle_cycles = 0;
    tx_gap_cycles = 0;
    usb_out_tvalid = 0;
    usb_out_tdata = '0;
    usb_out_tkeep = '0;
    usb_out_tlast = 0;
    usb_out_tuser = 0;
    usb_in_tready = 0;
    mac_rx_tvalid = 0;
    mac_rx_tdata = '0;
    mac_rx_tkeep = '0;
    mac_rx_tlast = 0;
    mac_rx_tuser = 0;
    mac_tx_tready = 0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "config_hold";
    $display("[ports] case %s, core_clk %0.3f ns, mac_clk %0.3f ns, DESC_DEPTH %0d", case_name, core_period, mac_period, DESC_DEPTH);
    core_rst_n = 0;
    mac_rst_n = 0;
    core_wait(40);
    mac_wait(12);
    core_rst_n = 1;
    mac_rst_n = 1;
    core_wait(50);
    case (case_name)
      "config_hold": case_config_hold();
      "land_full": case_land_full();
      "tx_idle": case_tx_idle();
      "rx_stall": case_rx_stall();
      "timeout": case_timeout();
      "flush_empty": case_flush_empty();
      "block_length0": case_block_length0();
      "flags_high": case_flags_high();
      "checksum": case_checksum();
      "tuser_other": case_tuser_other();
      "in_blocks": case_in_blocks();
      default: fail({"unknown case ", case_name});
    endcase
    finish_bench();
  end

endmodule
