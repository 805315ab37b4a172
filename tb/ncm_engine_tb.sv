// NCM engine testbench

`timescale 1ns / 1ps

module ncm_engine_tb;
  import ncm_tb_pkg::*;

  // script operations, as model/make_cases.py writes them
  localparam int OP_END = 0;
  localparam int OP_PHASE = 1;
  localparam int OP_USB_OUT = 2;
  localparam int OP_MAC_RX = 3;
  localparam int OP_EXPECT_IN = 4;
  localparam int OP_EXPECT_TX = 5;
  localparam int OP_WAIT = 6;
  localparam int OP_SETTLE = 7;
  localparam int OP_THROTTLE = 8;
  localparam int OP_CHECK_TIMEOUT = 9;
  localparam int OP_SILENCE = 10;
  localparam int OP_DELAY = 11;

  localparam int CASE_WORDS = 65536;
  localparam int SCRIPT_WORDS = 16384;
  localparam int POOL_WORDS = 8192;
  localparam int POOL_INDEX_WORDS = 1024;

  // Edges of a port's clock after a reset port changes until the port follows it
  localparam int CORE_RESET_REACH = 3;
  localparam int MAC_RESET_REACH = 4;

  // Ethernet preamble, FCS and inter-frame gap, in bytes of wire time
  localparam int WIRE_OVERHEAD = 24;

  // clocks and resets
  logic core_clk;
  logic mac_clk;
  logic core_rst_n;
  logic mac_rst_n;
  real core_period;
  real mac_period;
  real mac_phase;
  longint core_cycles;
  longint mac_cycles;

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

  ncm_engine dut (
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
  // Errors and finish

  string test_name;
  int error_count;
  string first_error;
  realtime last_activity;

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1) first_error = text;
    $display("[tb] %0.3f ns ERROR %s", $realtime, text);
    if (error_count >= 8) finish_bench();
  endfunction

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("[tb] %s done at %0.3f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("[tb] %s: %0d error(s)", test_name, error_count);
      $display("BENCH FAIL %s", first_error);
      $error("BENCH FAIL %s", first_error);
    end
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers (xorshift, seeded by +seed)

  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) return 1;
    if (percent <= 0) return 0;
    return (random32() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Case data, script and frame pool

  logic [127:0] case_data[CASE_WORDS];
  logic [31:0] script[SCRIPT_WORDS];
  logic [127:0] pool_data[POOL_WORDS];
  logic [31:0] pool_index[POOL_INDEX_WORDS];
  int pool_count;

  function automatic byte unsigned case_byte(int offset);
    logic [127:0] word = case_data[offset >> 4];
    return word[(offset & 15) * 8 +: 8];
  endfunction

  function automatic byte unsigned pool_byte(int offset);
    logic [127:0] word = pool_data[offset >> 4];
    return word[(offset & 15) * 8 +: 8];
  endfunction

  function automatic packet_c case_packet(int offset, int length);
    packet_c packet = new();
    for (int index = 0; index < length; index++) packet.data.push_back(case_byte(offset + index));
    return packet;
  endfunction

  // Pool frame, raw or as checksum fill sends it
  function automatic packet_c pool_frame(int number, bit filled);
    packet_c packet = new();
    int offset = filled ? int'(pool_index[4 * number + 3]) : int'(pool_index[4 * number]);
    int length = int'(pool_index[4 * number + 1]);
    for (int index = 0; index < length; index++) packet.data.push_back(pool_byte(offset + index));
    packet.id = number;
    return packet;
  endfunction

  function automatic int pool_pick_long(int kind, int shortest);
    int number;
    do number = pool_pick(kind);
    while (int'(pool_index[4 * number + 1]) < shortest);
    return number;
  endfunction

  function automatic int pool_pick_short(int kind, int longest);
    int number;
    do number = pool_pick(kind);
    while (int'(pool_index[4 * number + 1]) > longest);
    return number;
  endfunction

  // Stamps a serial number into the source MAC address, which no checksum
  // covers, so that every frame the bench sends is unique
  int frame_serial;

  function automatic void stamp(packet_c raw, packet_c filled);
    frame_serial++;
    for (int index = 0; index < 4; index++) begin
      raw.data[6 + index] = 8'(frame_serial >> (8 * index));
      filled.data[6 + index] = 8'(frame_serial >> (8 * index));
    end
  endfunction

  function automatic bit pool_verify_ok(int number);
    return pool_index[4 * number + 2][0];
  endfunction

  function automatic int pool_kind(int number);
    return int'(pool_index[4 * number + 2][7:4]);
  endfunction

  function automatic int pool_pick(int kind);
    int number;
    do number = random_range(0, pool_count - 1);
    while (pool_kind(number) != kind);
    return number;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    core_clk = 0;
    mac_clk = 0;
    core_cycles = 0;
    mac_cycles = 0;
    core_period = 0.909;
    mac_period = 2.56;
    mac_phase = 0.377;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("mac_period_ns=%f", mac_period));
  end

  initial begin
    real high;
    #0.001;
    high = real'($rtoi(core_period * 500.0)) / 1000.0;
    // period minus high phase keeps the period exact at 1 ps resolution
    forever begin
      #(core_period - high) core_clk = 1;
      #(high) core_clk = 0;
    end
  end

  initial begin
    real high;
    #0.001;
    #(mac_phase);
    high = real'($rtoi(mac_period * 500.0)) / 1000.0;
    forever begin
      #(mac_period - high) mac_clk = 1;
      #(high) mac_clk = 0;
    end
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;
  always @(posedge mac_clk) mac_cycles <= mac_cycles + 1;

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic mac_wait(int cycles);
    repeat (cycles) @(posedge mac_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Bench state shared by the models and checkers

  bit script_mode;
  packet_c expect_in[$];
  packet_c expect_tx[$];

  settings_t in_settings;
  settings_t stream_settings;

  // IN block that the model fills, with its copy of the settings
  settings_t block_copy;
  bit block_open;
  int block_count;
  int block_end;
  packet_c block_last_frame;
  int last_block_lengths[$];
  packet_c dyn_in[$];
  packet_c dyn_tx[$];
  int dyn_sequence;
  int expected_tags[$];
  realtime last_flush_time;

  // counter accounting since the last clear or check
  longint counter_base[12];
  int delivered_in;
  int delivered_blocks;
  int known_drop_mac;
  int known_drop_length;
  int known_csum_errors;
  int known_csum_dropped;
  int blocks_out;
  int bad_blocks_out;
  int datagrams_out_total;
  int config_count;
  int delivered_tx;
  int lost_tx;
  int mac_resets;
  int expect_reset_in_drops;
  int expect_reset_out_drops;
  int responses_checked;
  int responses_ahead;

  // workload figures
  bit measure;
  longint rx_stall_cycles;
  longint tx_idle_cycles;
  longint usb_in_gap_cycles;
  longint usb_in_gap_total;
  bit tx_started;

  // ---------------------------------------------------------------------------
  // USB OUT source (the USB controller's OUT endpoint, reset with core_rst_n)

  packet_c usb_out_queue[$];
  packet_c usb_out_packet;
  bit usb_out_busy;
  int usb_out_position;
  int usb_out_valid_pct;
  bit usb_out_hold;
  int usb_out_discarded;
  int usb_out_taken_in_reset;
  int usb_out_accepted_after_reset;

  function automatic bit usb_out_idle();
    if (usb_out_queue.size() != 0) return 0;
    if (usb_out_busy) return 0;
    return !usb_out_tvalid;
  endfunction

  task automatic usb_out_present();
    logic [127:0] data = '0;
    logic [15:0] keep = '0;
    int length = usb_out_packet.data.size();
    for (int lane = 0; lane < 16; lane++) begin
      if (usb_out_position + lane < length) begin
        data[lane * 8 +: 8] = usb_out_packet.data[usb_out_position + lane];
        keep[lane] = 1'b1;
      end
    end
    usb_out_tdata <= data;
    usb_out_tkeep <= keep;
    usb_out_tlast <= usb_out_position + 16 >= length;
    usb_out_tuser <= usb_out_position == 0 ? usb_out_packet.user : usb_out_packet.user_all;
    usb_out_tvalid <= 1'b1;
  endtask

  // The endpoint's reset discards a packet that has started
  always @(negedge core_rst_n) begin
    if (usb_out_busy && usb_out_position > 0) begin
      usb_out_discarded++;
      usb_out_packet = null;
      usb_out_busy = 0;
      usb_out_position = 0;
      usb_out_tvalid <= 1'b0;
    end
    if (!usb_out_hold) usb_out_tvalid <= 1'b0;
  end

  always @(posedge core_clk) begin
    automatic bit handshake = usb_out_tvalid && usb_out_tready;
    if (!core_rst_n && !usb_out_hold) begin
      usb_out_tvalid <= 1'b0;
    end else begin
      if (handshake) begin
        last_activity = $realtime;
        if (usb_out_position == 0) usb_out_first_beat(usb_out_packet, !core_rst_n);
        usb_out_position += 16;
        if (usb_out_position >= usb_out_packet.data.size()) begin
          usb_out_last_beat(usb_out_packet, !core_rst_n);
          usb_out_packet = null;
      usb_out_busy = 0;
          usb_out_position = 0;
        end
      end
      if (!usb_out_tvalid || handshake) begin
        if (!usb_out_busy && usb_out_queue.size() > 0 && (core_rst_n || usb_out_hold)) begin
          usb_out_packet = usb_out_queue.pop_front();
          usb_out_busy = 1;
          usb_out_position = 0;
        end
        if (usb_out_busy && (chance(usb_out_valid_pct) || (usb_out_position == 0 && usb_out_hold))) usb_out_present();
        else usb_out_tvalid <= 1'b0;
      end
    end
  end

  // The frames of a block are expected from its first beat on
  function automatic void usb_out_first_beat(packet_c packet, bit in_reset);
    if (in_reset || script_mode) return;
    foreach (packet.children[index]) dyn_tx.push_back(packet.children[index]);
    datagrams_out_total += packet.children.size();
  endfunction

  // Accounting for a packet taken whole
  function automatic void usb_out_last_beat(packet_c packet, bit in_reset);
    if (in_reset) begin
      usb_out_taken_in_reset++;
      return;
    end
    usb_out_accepted_after_reset++;
    if (script_mode) return;
    if (packet.user) begin
      int command = packet.data[0];
      config_count++;
      if (command & 1) begin
        in_settings.ntb32 = packet.data[2][0];
        in_settings.verify = packet.data[2][1];
        in_settings.drop = packet.data[2][2];
        in_settings.fill = packet.data[2][3];
        in_settings.divisor_log2 = packet.data[3];
        in_settings.max_block = {packet.data[5], packet.data[4]};
        in_settings.remainder = packet.data[6];
        in_settings.limit = packet.data[7];
        in_settings.timeout = {packet.data[9], packet.data[8]};
        in_settings = clamp_settings(in_settings);
      end
      if (command & 4) begin
        last_flush_time = $realtime;
        block_open = 0;
      end
      if (command & 2) expected_tags.push_back(packet.data[1]);
    end else begin
      blocks_out++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // USB IN sink (the USB controller's IN endpoint, reset with core_rst_n)

  byte unsigned usb_in_bytes[$];
  bit usb_in_open;
  bit usb_in_user;
  int usb_in_ready_pct;
  int usb_in_discarded;
  longint usb_in_packets;
  longint usb_in_starts;
  realtime usb_in_start_time;
  longint usb_in_valid_cycles;

  always @(negedge core_rst_n) begin
    if (usb_in_open) usb_in_discarded++;
    usb_in_open = 0;
    usb_in_bytes.delete();
  end

  always @(posedge core_clk) begin
    if (usb_in_tvalid) usb_in_valid_cycles++;
    if (core_rst_n) begin
      if (usb_in_tvalid && usb_in_tready) begin
        last_activity = $realtime;
        usb_in_beat();
      end else if (usb_in_open && !usb_in_user && !usb_in_tvalid && usb_in_tready) begin
        usb_in_gap_total++;
        if (measure) usb_in_gap_cycles++;
        if (usb_in_gap_total <= 3) fail("usb_in: gap inside a block while usb_in_tready is 1");
      end
    end
    usb_in_tready <= chance(usb_in_ready_pct);
  end

  function automatic bit keep_ok(logic [15:0] keep, bit last);
    if (!last) return keep == 16'hFFFF;
    for (int count = 1; count <= 16; count++) begin
      if (keep == 16'((32'h1 << count) - 1)) return 1;
    end
    return 0;
  endfunction

  function automatic void usb_in_beat();
    if (!usb_in_open) begin
      usb_in_open = 1;
      usb_in_user = usb_in_tuser;
      usb_in_starts++;
      usb_in_start_time = $realtime;
    end else if (usb_in_tuser != usb_in_user) begin
      fail($sformatf("usb_in: tuser changes inside a packet (beat %0d)", usb_in_bytes.size() / 16));
    end
    if (!keep_ok(usb_in_tkeep, usb_in_tlast)) fail($sformatf("usb_in: tkeep %h with tlast %0b", usb_in_tkeep, usb_in_tlast));
    for (int lane = 0; lane < 16; lane++) begin
      if (usb_in_tkeep[lane]) usb_in_bytes.push_back(usb_in_tdata[lane * 8 +: 8]);
    end
    if (usb_in_tlast) begin
      usb_in_packets++;
      usb_in_open = 0;
      usb_in_packet_done(usb_in_bytes, usb_in_user);
      usb_in_bytes.delete();
    end
  endfunction

  function automatic void usb_in_packet_done(bytes_t seen, bit user);
    string kind = "block";
    if (user) kind = "response";
    if (script_mode) begin
      packet_c expected;
      int difference;
      bit went_ahead = 0;
      if (expect_in.size() == 0) begin
        fail($sformatf("usb_in: unexpected %s of %0d bytes", kind, seen.size()));
        return;
      end
      // a response asked for with a flush may go ahead of the flushed block
      if (user && !expect_in[0].user && expect_in.size() > 1 && expect_in[1].user && expect_in[1].ahead) begin
        expected = expect_in[1];
        expect_in.delete(1);
        went_ahead = 1;
        responses_ahead++;
      end else begin
        expected = expect_in.pop_front();
      end
      difference = first_difference(seen, expected.data);
      if (user != expected.user) begin
        fail($sformatf("usb_in: packet %0d has tuser %0b, expected %0b", usb_in_packets, user, expected.user));
      end else if (user && seen.size() == 64 && expected.data.size() == 64) begin
        // exact compare, with the flushed block left out of in_blocks when the response went first
        string text = "";
        for (int index = 0; index < 16; index++) begin
          if (seen[index] != expected.data[index]) text = {text, $sformatf(" byte %0d %02h (expected %02h)", index, seen[index], expected.data[index])};
        end
        for (int number = 0; number < 12; number++) begin
          longint value = get32(seen, 16 + 4 * number);
          longint wanted = get32(expected.data, 16 + 4 * number);
          if (went_ahead && number == IN_BLOCKS) wanted = (wanted - 1) & 64'hFFFFFFFF;
          if (value != wanted) text = {text, $sformatf(" %s %0d (expected %0d)", counter_name(number), value, wanted)};
        end
        if (text.len() > 0) fail($sformatf("usb_in: response %0d, tag %02h%s, differs:%s", usb_in_packets, expected.data[1],
                                           went_ahead ? " (ahead of its flushed block)" : "", text));
        responses_checked++;
      end else if (difference >= 0) begin
        fail($sformatf("usb_in: packet %0d (%s, %0d bytes, expected %0d) differs at byte %0d: %s",
                       usb_in_packets, kind, seen.size(), expected.data.size(), difference,
                       difference < seen.size() && difference < expected.data.size() ?
                       $sformatf("seen %02h expected %02h", seen[difference], expected.data[difference]) : "length"));
      end
      return;
    end
    if (user) check_response(seen);
    else check_block(seen);
  endfunction

  // ---------------------------------------------------------------------------
  // MAC RX source (the MAC, reset with mac_rst_n)

  packet_c mac_rx_queue[$];
  packet_c mac_rx_frame;
  bit mac_rx_busy;
  int mac_rx_position;
  int mac_rx_valid_pct;
  bit mac_rx_line_rate;
  int mac_rx_idle;
  int mac_rx_debt;
  bit mac_rx_hold;
  realtime mac_rx_last_time;
  int mac_rx_cut;
  int mac_rx_taken_in_reset;

  function automatic bit mac_rx_idle_now();
    if (mac_rx_queue.size() != 0) return 0;
    if (mac_rx_busy) return 0;
    return !mac_rx_tvalid;
  endfunction

  task automatic mac_rx_present();
    logic [63:0] data = '0;
    logic [7:0] keep = '0;
    int length = mac_rx_frame.data.size();
    for (int lane = 0; lane < 8; lane++) begin
      if (mac_rx_position + lane < length) begin
        data[lane * 8 +: 8] = mac_rx_frame.data[mac_rx_position + lane];
        keep[lane] = 1'b1;
      end
    end
    mac_rx_tdata <= data;
    mac_rx_tkeep <= keep;
    mac_rx_tlast <= mac_rx_position + 8 >= length;
    mac_rx_tuser <= mac_rx_frame.user && mac_rx_position + 8 >= length;
    mac_rx_tvalid <= 1'b1;
  endtask

  // A MAC reset cuts the frame in progress
  always @(negedge mac_rst_n) begin
    if (mac_rx_busy && mac_rx_position > 0) begin
      mac_rx_cut++;
      mac_rx_frame.lossy = 1;
      mac_rx_frame = null;
      mac_rx_busy = 0;
      mac_rx_position = 0;
      mac_rx_tvalid <= 1'b0;
    end
    if (!mac_rx_hold) mac_rx_tvalid <= 1'b0;
  end

  always @(posedge mac_clk) begin
    automatic bit handshake = mac_rx_tvalid && mac_rx_tready;
    if (!mac_rst_n && !mac_rx_hold) begin
      mac_rx_tvalid <= 1'b0;
    end else if (!mac_rst_n && mac_rx_busy && mac_rx_position > 0) begin
      mac_rx_cut++;
      mac_rx_frame.lossy = 1;
      mac_rx_frame = null;
      mac_rx_busy = 0;
      mac_rx_position = 0;
      mac_rx_tvalid <= 1'b0;
    end else begin
      if (handshake) begin
        last_activity = $realtime;
        if (!mac_rst_n || !core_rst_n) mac_rx_taken_in_reset++;
        if (mac_rx_position == 0) begin
          mac_rx_frame.first_time = $realtime;
          if (mac_rx_frame.modeled) judge_frame(mac_rx_frame);
        end
        mac_rx_position += 8;
        mac_rx_last_time = $realtime;
        if (mac_rx_position >= mac_rx_frame.data.size()) begin
          automatic int length = mac_rx_frame.data.size();
          mac_rx_frame.last_time = $realtime;
          if (mac_rx_line_rate) begin
            mac_rx_debt += length + WIRE_OVERHEAD - 8 * ((length + 7) / 8);
            while (mac_rx_debt >= 8) begin
              mac_rx_debt -= 8;
              mac_rx_idle++;
            end
          end
          mac_rx_frame = null;
      mac_rx_busy = 0;
          mac_rx_position = 0;
        end
      end
      if (!mac_rx_tvalid || handshake) begin
        if (mac_rx_idle > 0) begin
          mac_rx_idle--;
          mac_rx_tvalid <= 1'b0;
        end else begin
          if (!mac_rx_busy && mac_rx_queue.size() > 0 && (mac_rst_n || mac_rx_hold)) begin
            mac_rx_frame = mac_rx_queue.pop_front();
            mac_rx_busy = 1;
            mac_rx_position = 0;
          end
          if (mac_rx_busy && (chance(mac_rx_valid_pct) || (mac_rx_position == 0 && mac_rx_hold))) mac_rx_present();
          else mac_rx_tvalid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MAC TX sink (the MAC, reset with mac_rst_n)

  byte unsigned mac_tx_bytes[$];
  int mac_tx_ready_pct;
  bit mac_tx_line_rate;
  int mac_tx_idle;
  int mac_tx_debt;
  int mac_tx_aborts;
  int mac_tx_frames;
  int mac_tx_cut;
  int mac_tx_beats;
  bit tx_abort_allowed;

  always @(negedge mac_rst_n) begin
    if (mac_tx_bytes.size() > 0) mac_tx_cut++;
    mac_tx_bytes.delete();
  end

  always @(posedge mac_clk) begin
    if (mac_rst_n) begin
      if (mac_tx_tvalid && mac_tx_tready) begin
        last_activity = $realtime;
        mac_tx_beats++;
        mac_tx_beat();
      end
    end
    if (mac_tx_idle > 0) begin
      mac_tx_idle--;
      mac_tx_tready <= 1'b0;
    end else begin
      mac_tx_tready <= mac_tx_line_rate ? 1'b1 : chance(mac_tx_ready_pct);
    end
  end

  int mac_tx_idle_cycles;

  always @(posedge mac_clk) begin
    if (mac_tx_tvalid) mac_tx_idle_cycles <= 0;
    else if (mac_tx_idle_cycles < 1000000) mac_tx_idle_cycles <= mac_tx_idle_cycles + 1;
  end

  function automatic void mac_tx_beat();
    bit keep_good = 0;
    for (int count = 1; count <= 8; count++) begin
      if (mac_tx_tkeep == 8'((16'h1 << count) - 1)) keep_good = 1;
    end
    if (!keep_good || (!mac_tx_tlast && mac_tx_tkeep != 8'hFF)) fail($sformatf("mac_tx: tkeep %h with tlast %0b", mac_tx_tkeep, mac_tx_tlast));
    if (mac_tx_tuser && !mac_tx_tlast) fail("mac_tx: tuser on a beat without tlast");
    for (int lane = 0; lane < 8; lane++) begin
      if (mac_tx_tkeep[lane]) mac_tx_bytes.push_back(mac_tx_tdata[lane * 8 +: 8]);
    end
    if (!mac_tx_tlast) return;
    if (mac_tx_line_rate) begin
      int length = mac_tx_bytes.size();
      mac_tx_debt += length + WIRE_OVERHEAD - 8 * ((length + 7) / 8);
      while (mac_tx_debt >= 8) begin
        mac_tx_debt -= 8;
        mac_tx_idle++;
      end
    end
    if (mac_tx_tuser) begin
      mac_tx_aborts++;
      if (!tx_abort_allowed) fail($sformatf("mac_tx: aborted frame of %0d bytes outside a core reset", mac_tx_bytes.size()));
      if (mac_tx_tkeep != 8'h01 || mac_tx_tdata != 64'h0) fail($sformatf("mac_tx: abort beat has tkeep %h tdata %h", mac_tx_tkeep, mac_tx_tdata));
      mac_tx_bytes.delete();
      return;
    end
    mac_tx_frames++;
    mac_tx_frame_done(mac_tx_bytes);
    mac_tx_bytes.delete();
  endfunction

  function automatic void mac_tx_frame_done(bytes_t seen);
    if (script_mode) begin
      packet_c expected;
      int difference;
      if (expect_tx.size() == 0) begin
        fail($sformatf("mac_tx: unexpected frame of %0d bytes", seen.size()));
        return;
      end
      expected = expect_tx.pop_front();
      difference = first_difference(seen, expected.data);
      if (difference >= 0) begin
        fail($sformatf("mac_tx: frame %0d (%0d bytes, expected %0d) differs at byte %0d%s", mac_tx_frames, seen.size(),
                       expected.data.size(), difference,
                       difference < seen.size() && difference < expected.data.size() ?
                       $sformatf(": seen %02h expected %02h", seen[difference], expected.data[difference]) : ""));
      end
      return;
    end
    while (dyn_tx.size() > 0) begin
      packet_c expected = dyn_tx[0];
      if (first_difference(seen, expected.data) < 0) begin
        void'(dyn_tx.pop_front());
        delivered_tx++;
        return;
      end
      if (!expected.lossy) break;
      void'(dyn_tx.pop_front());
      lost_tx++;
    end
    if (trace) begin
      foreach (dyn_tx[index]) if (index < 12) $display("[tb] expected TX %0d: %0d bytes, lossy %0b", index, dyn_tx[index].data.size(), dyn_tx[index].lossy);
    end
    if (dyn_tx.size() == 0) fail($sformatf("mac_tx: unexpected frame of %0d bytes", seen.size()));
    else fail($sformatf("mac_tx: frame of %0d bytes differs from the expected frame of %0d bytes at byte %0d",
                        seen.size(), dyn_tx[0].data.size(), first_difference(seen, dyn_tx[0].data)));
  endfunction

  // ---------------------------------------------------------------------------
  // Beat trace for debugging (+trace)

  bit trace;

  always @(posedge core_clk) begin
    if (trace) begin
      if (usb_out_tvalid && usb_out_tready) begin
        $display("[tb] %0.3f usb_out %h keep %h last %0b user %0b", $realtime, usb_out_tdata, usb_out_tkeep, usb_out_tlast, usb_out_tuser);
      end
      if (usb_in_tvalid && usb_in_tready) begin
        $display("[tb] %0.3f usb_in %h keep %h last %0b user %0b", $realtime, usb_in_tdata, usb_in_tkeep, usb_in_tlast, usb_in_tuser);
      end
    end
  end

  always @(posedge mac_clk) begin
    if (trace) begin
      if (mac_rx_tvalid && mac_rx_tready) begin
        $display("[tb] %0.3f mac_rx %h keep %h last %0b user %0b", $realtime, mac_rx_tdata, mac_rx_tkeep, mac_rx_tlast, mac_rx_tuser);
      end
      if (mac_tx_tvalid && mac_tx_tready) begin
        $display("[tb] %0.3f mac_tx %h keep %h last %0b user %0b", $realtime, mac_tx_tdata, mac_tx_tkeep, mac_tx_tlast, mac_tx_tuser);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ports while their logic is in reset

  // Each check reads the port as it was before the edge, so a port that must be
  // 0 from edge `reach` after a change of its reset is checked from the next edge.
  int core_low_edges;
  int core_high_edges;
  int any_low_edges;
  int any_high_edges;
  int mac_low_edges;
  int mac_high_edges;

  // quiet from edge `reach` after assertion to the edge before `reach` after release
  function automatic bit port_quiet(int low_edges, int high_edges, int reach);
    if (high_edges == 0) return low_edges > reach;
    return low_edges > reach && high_edges <= reach;
  endfunction

  function automatic void count_reset_edge(bit reset_n, ref int low_edges, ref int high_edges);
    if (!reset_n) begin
      if (high_edges > 0) low_edges = 0;
      high_edges = 0;
      low_edges++;
    end else begin
      high_edges++;
    end
  endfunction

  function automatic string reset_edge_text(int low_edges, int high_edges);
    if (high_edges > 0) return $sformatf("edge %0d after release", high_edges);
    return $sformatf("edge %0d after assertion", low_edges);
  endfunction

  always @(posedge core_clk) begin
    count_reset_edge(core_rst_n, core_low_edges, core_high_edges);
    if (port_quiet(core_low_edges, core_high_edges, CORE_RESET_REACH)) begin
      if (usb_out_tready !== 1'b0)
        fail($sformatf("usb_out_tready is %b in core reset (%s)", usb_out_tready, reset_edge_text(core_low_edges, core_high_edges)));
      if (usb_in_tvalid !== 1'b0)
        fail($sformatf("usb_in_tvalid is %b in core reset (%s)", usb_in_tvalid, reset_edge_text(core_low_edges, core_high_edges)));
    end
  end

  always @(posedge mac_clk) begin
    count_reset_edge(core_rst_n && mac_rst_n, any_low_edges, any_high_edges);
    count_reset_edge(mac_rst_n, mac_low_edges, mac_high_edges);
    if (port_quiet(any_low_edges, any_high_edges, MAC_RESET_REACH) && mac_rx_tready !== 1'b0)
      fail($sformatf("mac_rx_tready is %b in a reset (%s)", mac_rx_tready, reset_edge_text(any_low_edges, any_high_edges)));
    if (port_quiet(mac_low_edges, mac_high_edges, MAC_RESET_REACH) && mac_tx_tvalid !== 1'b0)
      fail($sformatf("mac_tx_tvalid is %b in mac reset (%s)", mac_tx_tvalid, reset_edge_text(mac_low_edges, mac_high_edges)));
  end

  // ---------------------------------------------------------------------------
  // Workload figures

  longint measured_mac_cycles;

  always @(posedge mac_clk) begin
    if (measure) measured_mac_cycles++;
    if (measure && core_rst_n && mac_rst_n) begin
      if (mac_rx_tvalid && !mac_rx_tready && usb_in_tready) rx_stall_cycles++;
      if (mac_tx_tvalid) tx_started = 1;
      if (tx_started && !mac_tx_tvalid && dyn_tx.size() > 0) tx_idle_cycles++;
    end
  end

  // ---------------------------------------------------------------------------
  // IN block check against the layout rules

  function automatic void check_block(bytes_t seen);
    bit ntb32;
    longint signature;
    int ndp_index;
    int ndp_len;
    int count;
    packet_c matched[$];
    bytes_t expected;
    int difference;
    int end_offset;
    int position;
    settings_t copy;
    if (seen.size() < 16) begin
      fail($sformatf("usb_in: block of %0d bytes", seen.size()));
      return;
    end
    signature = get32(seen, 0);
    if (signature == NTH16_SIGNATURE) ntb32 = 0;
    else if (signature == NTH32_SIGNATURE) ntb32 = 1;
    else begin
      fail($sformatf("usb_in: block signature %08h", signature));
      return;
    end
    ndp_index = ntb32 ? int'(get32(seen, 12)) : get16(seen, 10);
    ndp_len = get16(seen, ndp_index + 4);
    if (ndp_index < 0 || ndp_len < 0 || ndp_index + ndp_len > seen.size()) begin
      fail($sformatf("usb_in: NDP at %0d of length %0d outside a block of %0d bytes", ndp_index, ndp_len, seen.size()));
      return;
    end
    count = ntb32 ? (ndp_len - 16) / 8 - 1 : (ndp_len - 8) / 4 - 1;
    if (count < 1) begin
      fail($sformatf("usb_in: block %0d holds %0d datagrams", dyn_sequence, count));
      return;
    end
    // match each datagram with the next expected frame
    for (int number = 0; number < count; number++) begin
      int entry = ndp_index + (ntb32 ? 16 + 8 * number : 8 + 4 * number);
      int index = ntb32 ? int'(get32(seen, entry)) : get16(seen, entry);
      int length = ntb32 ? int'(get32(seen, entry + 4)) : get16(seen, entry + 2);
      bytes_t datagram;
      bit found = 0;
      if (index < 0 || length <= 0 || index + length > seen.size()) begin
        fail($sformatf("usb_in: block %0d entry %0d (%0d, %0d) outside the block", dyn_sequence, number, index, length));
        return;
      end
      for (int offset = 0; offset < length; offset++) datagram.push_back(seen[index + offset]);
      while (dyn_in.size() > 0) begin
        if (first_difference(datagram, dyn_in[0].data) < 0) begin
          matched.push_back(dyn_in.pop_front());
          found = 1;
          break;
        end
        if (!dyn_in[0].lossy) break;
        void'(dyn_in.pop_front());
      end
      if (!found) begin
        if (dyn_in.size() == 0) fail($sformatf("usb_in: block %0d datagram %0d of %0d bytes was not sent", dyn_sequence, number, length));
        else fail($sformatf("usb_in: block %0d datagram %0d (%0d bytes) differs from the next frame (%0d bytes) at byte %0d",
                            dyn_sequence, number, length, dyn_in[0].data.size(), first_difference(datagram, dyn_in[0].data)));
        return;
      end
    end
    // the first datagram's copy holds for the whole block
    copy = matched[0].block_copy;
    if (ntb32 != copy.ntb32) begin
      fail($sformatf("usb_in: block %0d in NTB%0d, its settings copy says NTB%0d", dyn_sequence, ntb32 ? 32 : 16, copy.ntb32 ? 32 : 16));
      return;
    end

    // every byte against the layout rules
    expected = build_in_block(matched, copy, dyn_sequence);
    difference = first_difference(seen, expected);
    if (difference >= 0) begin
      fail($sformatf("usb_in: block %0d (%0d bytes, %0d datagrams, expected %0d bytes) differs at byte %0d%s", dyn_sequence,
                     seen.size(), count, expected.size(), difference,
                     difference < seen.size() && difference < expected.size() ?
                     $sformatf(": seen %02h expected %02h", seen[difference], expected[difference]) : ""));
      return;
    end
    // the close rules
    position = header_length(ntb32);
    foreach (matched[number]) begin
      bit forced;
      position = align_offset(position, copy) + matched[number].data.size();
      end_offset = position;
      forced = number + 1 >= copy.limit || room_closes(end_offset, number + 1, copy);
      if (forced && number + 1 < count) begin
        fail($sformatf("usb_in: block %0d holds %0d datagrams, but should have closed after %0d", dyn_sequence, count, number + 1));
        return;
      end
      if (!forced && number + 1 == count) begin
        bit flushed = last_flush_time >= matched[0].first_time;
        bit timed_out = copy.timeout != 0 &&
                        usb_in_start_time - matched[number].last_time >= copy.timeout * 16 * core_period;
        if (!flushed && !timed_out) begin
          fail($sformatf("usb_in: block %0d closed after %0d datagrams without a rule (%0.1f ns after its last frame)",
                         dyn_sequence, count, usb_in_start_time - matched[number].last_time));
          return;
        end
      end
    end
    last_block_lengths.delete();
    foreach (matched[number]) last_block_lengths.push_back(matched[number].data.size());
    delivered_in += count;
    delivered_blocks++;
    dyn_sequence = (dyn_sequence + 1) & 16'hFFFF;
  endfunction

  // ---------------------------------------------------------------------------
  // Response check against the bench's own accounting

  function automatic void check_response(bytes_t seen);
    bytes_t settings_bytes;
    longint value[12];
    longint delta[12];
    int tag;
    if (seen.size() != 64) begin
      fail($sformatf("usb_in: response of %0d bytes", seen.size()));
      return;
    end
    if (expected_tags.size() == 0) begin
      fail("usb_in: response without a request");
      return;
    end
    tag = expected_tags.pop_front();
    settings_bytes = encode_settings(in_settings);
    if (seen[0] != 8'h81 || seen[1] != 8'(tag)) fail($sformatf("usb_in: response starts %02h %02h, expected 81 %02h", seen[0], seen[1], tag));
    for (int index = 0; index < 8; index++) begin
      if (seen[2 + index] != settings_bytes[index]) begin
        fail($sformatf("usb_in: response byte %0d is %02h, expected %02h", 2 + index, seen[2 + index], settings_bytes[index]));
        break;
      end
    end
    for (int index = 10; index < 16; index++) begin
      if (seen[index] != 0) fail($sformatf("usb_in: response byte %0d is %02h", index, seen[index]));
    end
    for (int number = 0; number < 12; number++) begin
      value[number] = get32(seen, 16 + 4 * number);
      delta[number] = (value[number] - counter_base[number]) & 64'hFFFFFFFF;
    end
    check_counter(IN_DATAGRAMS, delta[IN_DATAGRAMS], delivered_in, delivered_in);
    check_counter(IN_BLOCKS, delta[IN_BLOCKS], delivered_blocks, delivered_blocks);
    check_counter(IN_DROP_MAC, delta[IN_DROP_MAC], known_drop_mac, known_drop_mac);
    check_counter(IN_CSUM_ERRORS, delta[IN_CSUM_ERRORS], known_csum_errors, known_csum_errors);
    check_counter(IN_DROP_LENGTH, delta[IN_DROP_LENGTH], known_drop_length, known_drop_length);
    if (expect_reset_in_drops >= 0) check_counter(IN_DROP_RESET, delta[IN_DROP_RESET], expect_reset_in_drops, expect_reset_in_drops);
    else check_counter(IN_DROP_RESET, delta[IN_DROP_RESET], 0, mac_resets);
    check_counter(RX_FRAMES, delta[RX_FRAMES], delivered_in + known_drop_mac + known_drop_length + known_csum_dropped + delta[IN_DROP_RESET],
                  delivered_in + known_drop_mac + known_drop_length + known_csum_dropped + delta[IN_DROP_RESET]);
    check_counter(OUT_BLOCKS, delta[OUT_BLOCKS], blocks_out, blocks_out);
    check_counter(OUT_BAD_BLOCKS, delta[OUT_BAD_BLOCKS], bad_blocks_out, bad_blocks_out);
    if (expect_reset_out_drops >= 0) check_counter(OUT_DROP, delta[OUT_DROP], expect_reset_out_drops, expect_reset_out_drops);
    else check_counter(OUT_DROP, delta[OUT_DROP], 0, mac_resets);
    check_counter(OUT_DATAGRAMS, delta[OUT_DATAGRAMS], delivered_tx, delivered_tx + lost_tx);
    check_counter(OUT_DATAGRAMS, delta[OUT_DATAGRAMS] + delta[OUT_DROP], datagrams_out_total, datagrams_out_total);
    check_counter(CONFIG_PACKETS, delta[CONFIG_PACKETS], config_count, config_count);
    responses_checked++;
    rebase_counters(value);
  endfunction

  function automatic void check_counter(int number, longint seen, longint low, longint high);
    if (seen < low || seen > high) begin
      if (low == high) fail($sformatf("response %0d: %s rose by %0d, expected %0d", responses_checked, counter_name(number), seen, low));
      else fail($sformatf("response %0d: %s rose by %0d, expected %0d to %0d", responses_checked, counter_name(number), seen, low, high));
    end
  endfunction

  function automatic void rebase_counters(longint value[12]);
    foreach (counter_base[number]) counter_base[number] = value[number];
    clear_accounting();
  endfunction

  function automatic void clear_accounting();
    delivered_in = 0;
    delivered_blocks = 0;
    known_drop_mac = 0;
    known_drop_length = 0;
    known_csum_errors = 0;
    known_csum_dropped = 0;
    blocks_out = 0;
    bad_blocks_out = 0;
    datagrams_out_total = 0;
    config_count = 0;
    delivered_tx = 0;
    lost_tx = 0;
    mac_resets = 0;
    expect_reset_in_drops = -1;
    expect_reset_out_drops = -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic for the timed tests

  // Sends a pool frame on mac_rx
  function automatic void send_rx(int number, bit mac_error = 0);
    send_rx_frame(pool_frame(number, 0), pool_verify_ok(number), mac_error);
  endfunction

  // Sends a frame on mac_rx and notes its fault; judge_frame applies the block copy
  function automatic void send_rx_frame(packet_c frame, bit verify_ok, bit mac_error = 0);
    int length = frame.data.size();
    stamp(frame, frame);
    frame.user = mac_error;
    frame.modeled = 1;
    if (mac_error) frame.fault = FRAME_MAC_ERROR;
    else if (length < MIN_FRAME || length > MAX_FRAME) frame.fault = FRAME_LENGTH;
    else if (!verify_ok) frame.fault = FRAME_CSUM_BAD;
    else frame.fault = FRAME_PLACED;
    if (frame.fault == FRAME_PLACED || frame.fault == FRAME_CSUM_BAD) dyn_in.push_back(frame);
    mac_rx_queue.push_back(frame);
  endfunction

  // Judges a frame at its first beat by the settings copy of the block that it
  // lands in. A block with no datagram yet copies the settings in force, so a
  // block whose first frame is dropped takes a new copy at the next frame.
  function automatic void judge_frame(packet_c frame);
    if (block_open && block_copy.timeout != 0 && block_last_frame != null &&
        frame.first_time - block_last_frame.last_time >= block_copy.timeout * 16 * core_period) block_open = 0;
    if (!block_open) begin
      block_copy = in_settings;
      block_count = 0;
      block_end = header_length(in_settings.ntb32);
    end
    frame.block_copy = block_copy;

    // drops and counts
    case (frame.fault)
      FRAME_MAC_ERROR: begin
        known_drop_mac++;
        return;
      end
      FRAME_LENGTH: begin
        known_drop_length++;
        return;
      end
      FRAME_CSUM_BAD: begin
        if (block_copy.verify) known_csum_errors++;
        if (block_copy.verify && block_copy.drop) begin
          known_csum_dropped++;
          dyn_in = dyn_in.find with (item != frame);
          return;
        end
      end
      default: ;
    endcase

    // commit, then close by room or limit
    block_open = 1;
    block_count++;
    block_end = align_offset(block_end, block_copy) + frame.data.size();
    block_last_frame = frame;
    if (block_count >= block_copy.limit || room_closes(block_end, block_count, block_copy)) block_open = 0;
  endfunction

  // IPv4/UDP frame of a given length with correct checksums, or with one bit
  // of its IPv4 header checksum inverted
  function automatic packet_c udp_frame(int length, bit header_bad);
    packet_c frame = new();
    int ip_length = length - 14;
    int udp_length = ip_length - 20;
    int sum;
    for (int index = 0; index < length; index++) frame.data.push_back(8'(random32()));

    // Ethernet and IPv4 headers
    put_network16(frame.data, 12, 16'h0800);
    frame.data[14] = 8'h45;
    frame.data[15] = 8'h00;
    put_network16(frame.data, 16, ip_length);
    put_network16(frame.data, 20, 16'h4000);
    frame.data[22] = 8'd64;
    frame.data[23] = 8'd17;
    put_network16(frame.data, 24, 0);
    put_network16(frame.data, 24, 16'hFFFF & ~ones_sum(frame.data, 14, 20, 0));

    // UDP header, checksum over the pseudo-header and the datagram
    put_network16(frame.data, 38, udp_length);
    put_network16(frame.data, 40, 0);
    sum = ones_sum(frame.data, 26, 8, 17 + udp_length);
    sum = ones_sum(frame.data, 34, udp_length, sum);
    sum = 16'hFFFF & ~sum;
    put_network16(frame.data, 40, sum == 0 ? 16'hFFFF : sum);

    if (header_bad) frame.data[25] ^= 8'h10;
    return frame;
  endfunction

  // Queues an OUT block of pool frames and its expected frames
  function automatic void send_out_block(int numbers[$]);
    packet_c datagrams[$];
    packet_c block = new();
    foreach (numbers[index]) begin
      packet_c raw = pool_frame(numbers[index], 0);
      packet_c sent = pool_frame(numbers[index], stream_settings.fill);
      stamp(raw, sent);
      datagrams.push_back(raw);
      block.children.push_back(sent);
    end
    block.data = build_out_block(datagrams, stream_settings.ntb32, random_range(0, 65535));
    usb_out_queue.push_back(block);
  endfunction

  function automatic void send_config(int command, int tag, settings_t settings);
    packet_c packet = config_packet(command, tag, settings);
    if (command & 1) stream_settings = clamp_settings(settings);
    usb_out_queue.push_back(packet);
  endfunction

  task automatic apply_settings(settings_t settings);
    send_config(1, 0, settings);
    wait_sources(64);
  endtask

  task automatic flush_in();
    wait_sources(400);
    send_config(4, 0, stream_settings);
    wait_sources(64);
  endtask

  task automatic request_response(int tag);
    wait_quiet(300);
    send_config(2, tag, stream_settings);
    wait_quiet(64);
  endtask

  // ---------------------------------------------------------------------------
  // Waiting

  function automatic bit outputs_done();
    if (script_mode) return expect_in.size() == 0 && expect_tx.size() == 0;
    foreach (dyn_in[index]) if (!dyn_in[index].lossy) return 0;
    foreach (dyn_tx[index]) if (!dyn_tx[index].lossy) return 0;
    return expected_tags.size() == 0;
  endfunction

  task automatic wait_sources(int cycles);
    while (!(usb_out_idle() && mac_rx_idle_now())) @(posedge core_clk);
    core_wait(cycles);
  endtask

  task automatic wait_quiet(int cycles);
    wait_sources(0);
    while (!outputs_done() || usb_in_open) @(posedge core_clk);
    core_wait(cycles);
    if (!script_mode) begin
      // A TX frame marked lossy by a reset can still arrive whole behind a slow
      // mac_tx_tready, so it is settled only once mac_tx has been idle a while.
      if (dyn_tx.size() > 0) while (mac_tx_idle_cycles < 256) @(posedge mac_clk);

      // frames that may be lost are settled once everything else has arrived
      dyn_in = dyn_in.find with (!item.lossy);
      foreach (dyn_tx[index]) lost_tx++;
      dyn_tx.delete();
    end
  endtask

  // Watchdog: nothing moves on any port for too long, or the run is too long
  realtime watchdog_idle;
  realtime watchdog_limit;

  initial begin
    watchdog_idle = 80000.0;
    watchdog_limit = 3000000.0;
    #1;
    forever begin
      #1000;
      if ($realtime - last_activity > watchdog_idle) begin
        fail($sformatf("watchdog: no transfer for %0.0f ns; waiting for %0d IN packet(s), %0d TX frame(s), %0d IN frame(s), %0d response(s); sources %0d OUT packet(s), %0d RX frame(s)",
                       $realtime - last_activity, script_mode ? expect_in.size() : dyn_in.size(),
                       script_mode ? expect_tx.size() : dyn_tx.size(), dyn_in.size(), expected_tags.size(),
                       usb_out_queue.size() + (usb_out_busy), mac_rx_queue.size() + (mac_rx_busy)));
        finish_bench();
      end
      if ($realtime > watchdog_limit) begin
        fail("watchdog: run time limit");
        finish_bench();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets

  realtime core_release_time;
  realtime mac_release_time;

  function automatic void mark_started_lossy();
    foreach (dyn_in[index]) if (dyn_in[index].first_time >= 0.0) dyn_in[index].lossy = 1;
  endfunction

  // Frames that a flushed TX FIFO or a cut datagram may take away
  function automatic void mark_tx_lossy(int bytes);
    int total = 0;
    foreach (dyn_tx[index]) begin
      if (total > bytes) break;
      dyn_tx[index].lossy = 1;
      total += dyn_tx[index].data.size();
    end
  endfunction

  // Asserts the chosen resets at a random point of a clock cycle, holds them
  // for the minimum length, and releases them at the same moment
  task automatic pulse_reset(bit core, bit mac, int core_cycles_held = 24, int mac_cycles_held = 8);
    #(core_period * real'(random_range(5, 95)) / 100.0);
    if (core) begin
      core_rst_n = 0;
      core_reset_asserted();
    end
    if (mac) mac_rst_n = 0;
    fork
      core_wait(core_cycles_held);
      mac_wait(mac_cycles_held);
    join
    #(core_period * real'(random_range(5, 95)) / 100.0);
    if (core) core_rst_n = 1;
    if (mac) mac_rst_n = 1;
    if (trace) $display("[tb] %0.3f released core %0b mac %0b", $realtime, core, mac);
    after_reset(core, mac);
  endtask

  function automatic void after_reset(bit core, bit mac);
    if (core) begin
      // nothing received before a core reset may reach usb_in afterwards
      core_release_time = $realtime;
      dyn_in = dyn_in.find with (item.first_time < 0.0);
      foreach (dyn_tx[index]) dyn_tx[index].lossy = 1;
      foreach (counter_base[number]) counter_base[number] = 0;
      clear_accounting();
      in_settings = default_settings();
      stream_settings = default_settings();
      block_open = 0;
      dyn_sequence = 0;
      expected_tags.delete();
    end
    if (mac) begin
      mac_release_time = $realtime;
      mark_started_lossy();
      mark_tx_lossy(512 + MAX_FRAME);
      if (!core) mac_resets++;
    end
  endfunction

  // Once the flush has reached the MAC side, only the frame open at the MAC
  // may still end, normally or with the abort beat
  task automatic core_reset_asserted();
    tx_abort_allowed = 1;
    fork
      begin
        mac_wait(MAC_RESET_REACH + 1);
        if (mac_tx_bytes.size() > 0 && dyn_tx.size() > 0) begin
          packet_c open_frame = dyn_tx[0];
          open_frame.lossy = 1;
          dyn_tx.delete();
          dyn_tx.push_back(open_frame);
        end else begin
          dyn_tx.delete();
        end
      end
    join_none
  endtask

  // Ends the abort window some time after a core reset
  task automatic close_abort_window();
    mac_wait(64);
    tx_abort_allowed = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Script interpreter

  function automatic string phase_text(int pc);
    string text = "";
    for (int word = 1; word <= 4; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        byte unsigned character = script[pc + word][lane * 8 +: 8];
        text = {text, $sformatf("%c", character)};
      end
    end
    return text;
  endfunction

  task automatic run_script(string name);
    int pc = 0;
    string script_file = {"tests/cases/", name, ".script.hex"};
    string data_file = {"tests/cases/", name, ".data.hex"};
    script_mode = 1;
    foreach (script[index]) script[index] = 32'hFFFFFFFF;
    $readmemh(script_file, script);
    $readmemh(data_file, case_data);
    if (script[0] === 32'hFFFFFFFF || $isunknown(script[0])) begin
      fail({"cannot read ", script_file});
      finish_bench();
    end
    $display("[tb] script %s", name);
    forever begin
      int op = int'(script[pc]);
      if (trace) $display("[tb] %0.3f script word %0d operation %0d", $realtime, pc, op);
      case (op)
        OP_END: begin
          wait_quiet(100);
          $display("[tb] script %s finished: %0d IN packets, %0d TX frames", name, usb_in_packets, mac_tx_frames);
          return;
        end
        OP_PHASE: begin
          $display("[tb] phase %s at %0.1f ns", phase_text(pc), $realtime);
          pc += 5;
        end
        OP_USB_OUT: begin
          packet_c packet = case_packet(int'(script[pc + 1]), int'(script[pc + 2]));
          packet.user = script[pc + 3][0];
          packet.user_all = script[pc + 3][1] || script[pc + 3][2];
          usb_out_queue.push_back(packet);
          pc += 4;
        end
        OP_MAC_RX: begin
          packet_c packet = case_packet(int'(script[pc + 1]), int'(script[pc + 2]));
          packet.user = script[pc + 3][0];
          mac_rx_queue.push_back(packet);
          pc += 4;
        end
        OP_EXPECT_IN: begin
          packet_c packet = case_packet(int'(script[pc + 1]), int'(script[pc + 2]));
          packet.user = script[pc + 3][0];
          packet.ahead = script[pc + 3][1];
          expect_in.push_back(packet);
          pc += 4;
        end
        OP_EXPECT_TX: begin
          expect_tx.push_back(case_packet(int'(script[pc + 1]), int'(script[pc + 2])));
          pc += 3;
        end
        OP_WAIT: begin
          wait_quiet(int'(script[pc + 1]));
          pc += 2;
        end
        OP_SETTLE: begin
          wait_sources(int'(script[pc + 1]));
          pc += 2;
        end
        OP_THROTTLE: begin
          usb_in_ready_pct = int'(script[pc + 1]);
          mac_tx_ready_pct = int'(script[pc + 2]);
          mac_rx_valid_pct = int'(script[pc + 3]);
          usb_out_valid_pct = int'(script[pc + 4]);
          pc += 5;
        end
        OP_CHECK_TIMEOUT: begin
          longint starts;
          real cycles;
          wait_sources(0);
          starts = usb_in_starts;
          while (usb_in_starts == starts) @(posedge core_clk);
          cycles = (usb_in_start_time - mac_rx_last_time) / core_period;
          $display("[tb] timeout %0d: block %0.1f cycles after its last frame", script[pc + 1] / 16, cycles);
          if (cycles < real'(script[pc + 1]) || cycles > real'(script[pc + 2]))
            fail($sformatf("timeout %0d: block came %0.1f core cycles after its last frame, expected %0d to %0d",
                           script[pc + 1] / 16, cycles, script[pc + 1], script[pc + 2]));
          pc += 3;
        end
        OP_SILENCE: begin
          longint valid_before = usb_in_valid_cycles;
          int frames_before = mac_tx_frames;
          core_wait(int'(script[pc + 1]));
          if (usb_in_valid_cycles != valid_before) fail("usb_in: output during a silent interval");
          if (mac_tx_frames != frames_before) fail("mac_tx: output during a silent interval");
          last_activity = $realtime;
          pc += 2;
        end
        OP_DELAY: begin
          core_wait(int'(script[pc + 1]));
          pc += 2;
        end
        default: begin
          fail($sformatf("script %s: unknown operation %0d at word %0d", name, op, pc));
          finish_bench();
        end
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Timed tests

  task automatic dynamic_start();
    script_mode = 0;
    dyn_in.delete();
    dyn_tx.delete();
    expected_tags.delete();
    in_settings = default_settings();
    stream_settings = default_settings();
    block_open = 0;
  endtask

  // Checks the counters at a quiet moment
  task automatic checkpoint(int tag);
    request_response(tag);
  endtask

  // A few frames each way that must arrive whole
  task automatic probe_traffic(int frames);
    int numbers[$];
    for (int index = 0; index < frames; index++) begin
      send_rx(pool_pick(0));
      numbers.push_back(pool_pick(random_range(0, 1) == 0 ? 0 : 2));
    end
    send_out_block(numbers);
  endtask

  // Traffic on all four streams that a reset will cut
  task automatic background_traffic(int rx_frames, int blocks);
    for (int index = 0; index < rx_frames; index++) send_rx(pool_pick(0));
    for (int block = 0; block < blocks; block++) begin
      int numbers[$];
      int count = random_range(3, 10);
      int size = 0;
      for (int index = 0; index < count && size < 6000; index++) begin
        numbers.push_back(pool_pick(0));
        size += pool_frame(numbers[index], 0).data.size() + 8;
      end
      send_out_block(numbers);
    end
  endtask

  task automatic set_throttle(int usb_in_ready, int mac_tx_ready, int mac_rx_valid, int usb_out_valid);
    usb_in_ready_pct = usb_in_ready;
    mac_tx_ready_pct = mac_tx_ready;
    mac_rx_valid_pct = mac_rx_valid;
    usb_out_valid_pct = usb_out_valid;
  endtask

  // Waits until a stream is in the middle of a packet
  task automatic wait_mid_usb_out();
    forever begin
      if (usb_out_busy) begin
        if (usb_out_position > 16 && usb_out_position + 32 < usb_out_packet.data.size()) break;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_mid_usb_in();
    while (!(usb_in_open && usb_in_bytes.size() >= 32)) @(posedge core_clk);
  endtask

  task automatic wait_mid_mac_rx();
    forever begin
      if (mac_rx_busy) begin
        if (mac_rx_position >= 16 && mac_rx_position + 24 < mac_rx_frame.data.size()) break;
      end
      @(posedge mac_clk);
    end
  endtask

  task automatic wait_mid_mac_tx();
    while (!(mac_tx_bytes.size() >= 16)) @(posedge mac_clk);
  endtask

  // Core reset alone, in the middle of each stream and of all four
  task automatic test_reset_core();
    int aborts_before = 0;
    dynamic_start();
    set_throttle(100, 100, 100, 100);
    probe_traffic(4);
    flush_in();
    checkpoint(1);
    for (int episode = 0; episode < 6; episode++) begin
      string where;
      case (episode)
        0: where = "usb_out";
        1: where = "usb_in";
        2: where = "mac_rx";
        3: where = "mac_tx";
        4: where = "all";
        default: where = "held beats";
      endcase
      $display("[tb] phase core reset in %s at %0.1f ns", where, $realtime);
      case (episode)
        0: begin
          set_throttle(100, 100, 100, 50);
          background_traffic(0, 3);
          wait_mid_usb_out();
        end
        1: begin
          set_throttle(40, 100, 100, 100);
          background_traffic(12, 0);
          flush_in();
          wait_mid_usb_in();
        end
        2: begin
          set_throttle(100, 100, 30, 100);
          background_traffic(6, 0);
          wait_mid_mac_rx();
        end
        3: begin
          // a long frame open at the MAC must end with the abort beat
          int numbers[$];
          set_throttle(100, 30, 100, 100);
          numbers.push_back(pool_pick_long(0, 1200));
          numbers.push_back(pool_pick_long(0, 1200));
          send_out_block(numbers);
          wait_mid_mac_tx();
          aborts_before = mac_tx_aborts;
        end
        4: begin
          set_throttle(50, 50, 50, 50);
          background_traffic(10, 3);
          core_wait(random_range(300, 900));
        end
        default: begin
          // beats held in every pipeline stage by stalled outputs
          set_throttle(0, 0, 100, 100);
          background_traffic(10, 2);
          core_wait(600);
          flush_in();
          core_wait(200);
        end
      endcase
      fork
        pulse_reset(1, 0);
        close_abort_window();
      join_none
      wait (core_rst_n === 1'b0);
      wait (core_rst_n === 1'b1);
      // first cycle after reset: the held or next beats are offered at once
      set_throttle(100, 100, 100, 100);
      probe_traffic(3);
      wait_quiet(100);
      flush_in();
      wait_quiet(100);
      checkpoint(10 + episode);
      if (episode == 3 && mac_tx_aborts != aborts_before + 1)
        fail($sformatf("mac_tx: %0d abort beats after a core reset in an open frame, expected 1", mac_tx_aborts - aborts_before));
    end
    // a source that holds tvalid on usb_out through the reset
    $display("[tb] phase core reset with usb_out held at %0.1f ns", $realtime);
    begin
      settings_t settings = default_settings();
      settings.timeout = 3;
      usb_out_hold = 1;
      for (int index = 0; index < 60; index++) send_config(1, 0, settings);
      core_wait(20);
      usb_out_accepted_after_reset = 0;
      pulse_reset(1, 0);
      wait_sources(100);
      usb_out_hold = 0;
      stream_settings = clamp_settings(settings);
      $display("[tb] %0d configuration packets taken during the reset, %0d after it", usb_out_taken_in_reset, config_count);
      if (config_count == 0) fail("usb_out: no configuration packet taken after the reset");
      probe_traffic(2);
      checkpoint(30);
    end
  endtask

  // MAC reset alone: exact cases first, then every stream at once
  task automatic test_reset_mac();
    settings_t settings;
    dynamic_start();
    set_throttle(100, 100, 100, 100);
    settings = default_settings();
    settings.ntb32 = 1;
    settings.fill = 1;
    settings.timeout = 0;
    apply_settings(settings);
    probe_traffic(3);
    flush_in();
    checkpoint(1);

    $display("[tb] phase mac reset in an IN frame being written at %0.1f ns", $realtime);
    begin
      packet_c slow;
      for (int index = 0; index < 3; index++) send_rx(pool_pick(0));
      wait_sources(400);
      slow = pool_frame(pool_pick(0), 0);
      while (slow.data.size() < 800) slow = pool_frame(pool_pick(0), 0);
      mac_rx_valid_pct = 15;
      mac_rx_queue.push_back(slow);
      forever begin
        if (mac_rx_busy) begin
          if (mac_rx_frame == slow) begin
            if (mac_rx_position > 400) break;
          end
        end
        @(posedge mac_clk);
      end
      pulse_reset(0, 1);
      foreach (dyn_in[index]) if (dyn_in[index] != slow) dyn_in[index].lossy = 0;
      mac_rx_valid_pct = 100;
      for (int index = 0; index < 2; index++) send_rx(pool_pick(0));
      flush_in();
      wait_quiet(100);
      expect_reset_in_drops = 1;
      expect_reset_out_drops = 0;
      checkpoint(2);
    end

    $display("[tb] phase mac reset in a TX frame being sent at %0.1f ns", $realtime);
    begin
      int numbers[$];
      int long_frame;
      do long_frame = pool_pick(0);
      while (pool_frame(long_frame, 0).data.size() < 1300);
      numbers.push_back(pool_pick(2));
      numbers.push_back(long_frame);
      numbers.push_back(pool_pick(0));
      numbers.push_back(pool_pick(2));
      mac_tx_ready_pct = 20;
      send_out_block(numbers);
      while (!(delivered_tx == 1 && mac_tx_bytes.size() > 700)) @(posedge mac_clk);
      // only the long frame is in the FIFO and the MAC: it is cut, the rest follows
      dyn_tx[0].lossy = 1;
      pulse_reset(0, 1);
      foreach (dyn_tx[index]) dyn_tx[index].lossy = 0;
      dyn_tx[0].lossy = 1;
      mac_tx_ready_pct = 100;
      wait_quiet(100);
      expect_reset_in_drops = 0;
      expect_reset_out_drops = 1;
      if (lost_tx != 1) fail($sformatf("mac reset: %0d TX frames lost, expected the one cut", lost_tx));
      checkpoint(3);
    end

    $display("[tb] phase mac reset with mac_rx held at %0.1f ns", $realtime);
    begin
      mac_rx_hold = 1;
      background_traffic(6, 0);
      mac_wait(30);
      pulse_reset(0, 1);
      mac_rx_hold = 0;
      probe_traffic(2);
      flush_in();
      wait_quiet(100);
      checkpoint(4);
    end

    for (int episode = 0; episode < 5; episode++) begin
      $display("[tb] phase mac reset mid traffic %0d at %0.1f ns", episode, $realtime);
      set_throttle(random_range(50, 100), random_range(30, 100), random_range(30, 100), random_range(50, 100));
      background_traffic(random_range(4, 12), random_range(1, 3));
      case (episode)
        0: wait_mid_mac_rx();
        1: wait_mid_mac_tx();
        2: wait_mid_usb_out();
        default: core_wait(random_range(100, 1500));
      endcase
      pulse_reset(0, 1);
      set_throttle(100, 100, 100, 100);
      probe_traffic(3);
      flush_in();
      wait_quiet(100);
      checkpoint(10 + episode);
    end
  endtask

  // Both resets: together at the minimum length, staggered, and with held beats
  task automatic test_reset_both();
    dynamic_start();
    set_throttle(100, 100, 100, 100);
    probe_traffic(3);
    flush_in();
    checkpoint(1);
    for (int episode = 0; episode < 6; episode++) begin
      $display("[tb] phase both resets %0d at %0.1f ns", episode, $realtime);
      set_throttle(episode == 2 ? 0 : random_range(40, 100), episode == 2 ? 0 : random_range(30, 100),
                   random_range(40, 100), random_range(40, 100));
      background_traffic(random_range(5, 12), random_range(1, 3));
      core_wait(random_range(200, 1200));
      fork
        close_abort_window();
      join_none
      if (episode == 3) begin
        // staggered: mac first, core while mac is still low
        #(core_period * 0.37);
        mac_rst_n = 0;
        mac_wait(3);
        core_rst_n = 0;
        core_reset_asserted();
        mac_wait(8);
        mac_rst_n = 1;
        core_wait(24);
        core_rst_n = 1;
        after_reset(1, 1);
      end else if (episode == 4) begin
        // staggered: core first, mac released later
        #(core_period * 0.61);
        core_rst_n = 0;
        core_reset_asserted();
        core_wait(5);
        mac_rst_n = 0;
        core_wait(24);
        core_rst_n = 1;
        after_reset(1, 0);
        mac_wait(8);
        mac_rst_n = 1;
        after_reset(0, 1);
      end else begin
        pulse_reset(1, 1);
      end
      set_throttle(100, 100, 100, 100);
      probe_traffic(3);
      flush_in();
      wait_quiet(100);
      checkpoint(10 + episode);
    end
  endtask

  // A reset in each cycle of a transfer through the FIFOs
  task automatic test_reset_sweep();
    int steps = 24;
    dynamic_start();
    set_throttle(100, 100, 100, 100);
    probe_traffic(2);
    flush_in();
    checkpoint(1);
    for (int anchor = 0; anchor < 2; anchor++) begin
      $display("[tb] phase sweep from the %s frame's first beat, %0d offsets at %0.1f ns",
               anchor == 0 ? "mac_rx" : "mac_tx", steps, $realtime);
      for (int step = 0; step < 3 * steps; step++) begin
        int kind = step % 3;
        int offset = step / 3;
        int numbers[$];
        packet_c frame;
        int beats;
        // a short IN frame and a short OUT datagram cross the FIFOs
        send_rx(pool_pick_short(0, 130));
        numbers.push_back(pool_pick_short(0, 130));
        send_out_block(numbers);
        frame = mac_rx_queue[mac_rx_queue.size() - 1];
        beats = mac_tx_beats;
        if (anchor == 0) while (frame.first_time < 0.0) @(posedge core_clk);
        else while (mac_tx_beats == beats) @(posedge core_clk);
        core_wait(offset);
        fork
          close_abort_window();
        join_none
        pulse_reset(kind != 1, kind != 0);
        probe_traffic(1);
        flush_in();
        wait_quiet(50);
        if (step % 6 == 5) checkpoint(step);
      end
    end
  endtask

  // Sustained traffic in both directions at line rate
  task automatic test_workload();
    settings_t settings;
    int out_blocks_sent = 0;
    realtime rx_end;
    dynamic_start();
    set_throttle(100, 100, 100, 100);
    settings = default_settings();
    settings.fill = 1;
    settings.remainder = 2;
    apply_settings(settings);
    checkpoint(1);
    $display("[tb] phase workload at %0.1f ns", $realtime);
    usb_in_ready_pct = 95;
    mac_rx_line_rate = 1;
    mac_tx_line_rate = 1;
    measure = 1;
    // OUT: blocks of minimum-size frames, queued ahead
    for (int block = 0; block < 7; block++) begin
      int numbers[$];
      for (int index = 0; index < 118; index++) numbers.push_back(pool_pick(2));
      send_out_block(numbers);
    end
    // IN: frames of every size at line rate
    rx_end = $realtime + 24000.0;
    while ($realtime < rx_end) begin
      while (mac_rx_queue.size() < 4) send_rx(random_range(0, 9) == 0 ? pool_pick(1) : pool_pick(0));
      @(posedge mac_clk);
    end
    wait_sources(0);
    mac_rx_line_rate = 0;
    while (dyn_tx.size() > 0) @(posedge mac_clk);
    measure = 0;
    mac_tx_line_rate = 0;
    usb_in_ready_pct = 100;
    flush_in();
    wait_quiet(100);
    checkpoint(2);
    $display("[tb] workload: %0d IN frames in %0d blocks, %0d OUT frames, %0d mac_clk cycles measured",
             counter_base[RX_FRAMES], counter_base[IN_BLOCKS], counter_base[OUT_DATAGRAMS], measured_mac_cycles);
    $display("FIGURE rx_stall_cycles %0d", rx_stall_cycles);
    $display("FIGURE tx_idle_cycles %0d", tx_idle_cycles);
    $display("FIGURE usb_in_gap_cycles %0d", usb_in_gap_cycles);
  endtask

  function automatic settings_t random_settings();
    settings_t settings = default_settings();
    settings.ntb32 = random_range(0, 1);
    settings.verify = random_range(0, 1);
    settings.drop = random_range(0, 1);
    settings.fill = random_range(0, 1);
    settings.divisor_log2 = random_range(0, 7);
    settings.max_block = random_range(1800, 9000);
    settings.remainder = random_range(0, 80);
    settings.limit = random_range(0, 3) == 0 ? random_range(1, 8) : 128;
    settings.timeout = random_range(0, 2) == 0 ? 0 : random_range(1, 40);
    return settings;
  endfunction

  // Random IN frames, with a few that the engine drops unless the round has a reset
  task automatic random_rx_frames(bit reset_round, int low, int high);
    for (int index = 0; index < random_range(low, high); index++) begin
      int choice = reset_round ? 10 : random_range(0, 19);
      if (choice == 0) send_rx(pool_pick(0), 1);
      else if (choice <= 2) send_rx(pool_pick(1));
      else send_rx(pool_pick(0));
    end
  endtask

  // Random traffic, settings and stalls, with a reset in some rounds
  task automatic test_random();
    dynamic_start();
    for (int round = 0; round < 14; round++) begin
      bit reset_round = random_range(0, 2) == 0;
      int reset_kind = random_range(0, 2);
      string note = "";
      settings_t settings = random_settings();
      if (reset_round && reset_kind == 0) note = " with core reset";
      if (reset_round && reset_kind == 1) note = " with mac reset";
      if (reset_round && reset_kind == 2) note = " with both resets";
      $display("[tb] phase random round %0d%s at %0.1f ns", round, note, $realtime);
      set_throttle(100, 100, 100, 100);
      apply_settings(settings);
      set_throttle(random_range(20, 100), random_range(20, 100), random_range(20, 100), random_range(20, 100));
      random_rx_frames(reset_round, 5, 25);
      for (int block = 0; block < random_range(reset_round ? 1 : 0, 3); block++) begin
        int numbers[$];
        int count = random_range(1, 12);
        int size = 0;
        for (int index = 0; index < count && size < 6000; index++) begin
          numbers.push_back(pool_pick(random_range(0, 2)));
          size += pool_frame(numbers[index], 0).data.size() + 8;
        end
        send_out_block(numbers);
      end
      if (reset_round) begin
        // every OUT block has started, so none is sent later with other settings
        while (usb_out_queue.size() > 0 || (usb_out_busy && usb_out_position == 0)) @(posedge core_clk);
        core_wait(random_range(0, 600));
        fork
          close_abort_window();
        join_none
        pulse_reset(reset_kind != 1, reset_kind != 0);
      end

      // change every setting under the open block, which keeps its copy
      if (!reset_round && settings.timeout == 0) begin
        // Wait until only the open block's frames are outstanding, so that
        // every frame has reached the block builder before the change.
        set_throttle(100, 100, 100, 100);
        wait_sources(0);
        while (dyn_in.size() > (block_open ? block_count : 0)) @(posedge core_clk);
        core_wait(100);
        $display("[tb] settings changed under a block of %0d datagram(s) at %0.1f ns", block_open ? block_count : 0, $realtime);
        apply_settings(random_settings());
        set_throttle(random_range(20, 100), random_range(20, 100), random_range(20, 100), random_range(20, 100));
        random_rx_frames(0, 3, 12);
      end
      if (settings.timeout == 0) flush_in();
      wait_quiet(100);
      set_throttle(100, 100, 100, 100);
      flush_in();
      wait_quiet(100);
      checkpoint(round);
    end
  endtask

  // Opens a block, changes verify and drop under it, and sends a frame that
  // fails its IPv4 header checksum. The copy of the open block decides whether
  // the frame is rewound and whether it is counted.
  task automatic verify_copy_case(int tag, settings_t opening, settings_t later);
    bit counted = opening.verify;
    bit kept = !(opening.verify && opening.drop);
    int wanted[$];
    longint errors_before;
    longint blocks_before;
    $display("[tb] phase block copy verify %0b drop %0b, then settings verify %0b drop %0b at %0.1f ns",
             opening.verify, opening.drop, later.verify, later.drop, $realtime);
    apply_settings(opening);
    errors_before = counter_base[IN_CSUM_ERRORS];
    blocks_before = counter_base[IN_BLOCKS];

    // one good frame opens the block
    send_rx_frame(udp_frame(200, 0), 1);
    wanted.push_back(200);
    wait_sources(500);

    // the failing frame and a good one after the change
    apply_settings(later);
    send_rx_frame(udp_frame(300, 1), 0);
    if (kept) wanted.push_back(300);
    send_rx_frame(udp_frame(150, 0), 1);
    wanted.push_back(150);
    flush_in();
    checkpoint(tag);
    check_copy_case(tag, wanted, counter_base[IN_BLOCKS] - blocks_before, counter_base[IN_CSUM_ERRORS] - errors_before, counted);
  endtask

  // A failing first frame that is rewound leaves the block empty, so the next
  // frame takes a new copy
  task automatic verify_copy_retaken(int tag);
    settings_t settings = default_settings();
    int wanted[$];
    longint errors_before;
    longint blocks_before;
    $display("[tb] phase copy taken again after a rewound first frame at %0.1f ns", $realtime);
    settings.timeout = 0;
    settings.verify = 1;
    settings.drop = 1;
    apply_settings(settings);
    errors_before = counter_base[IN_CSUM_ERRORS];
    blocks_before = counter_base[IN_BLOCKS];
    send_rx_frame(udp_frame(300, 1), 0);
    wait_sources(500);
    settings.drop = 0;
    apply_settings(settings);
    send_rx_frame(udp_frame(300, 1), 0);
    wanted.push_back(300);
    send_rx_frame(udp_frame(150, 0), 1);
    wanted.push_back(150);
    flush_in();
    checkpoint(tag);
    check_copy_case(tag, wanted, counter_base[IN_BLOCKS] - blocks_before, counter_base[IN_CSUM_ERRORS] - errors_before, 2);
  endtask

  // Compares a case with its own expectation, apart from the model
  function automatic void check_copy_case(int tag, int wanted[$], longint blocks, longint errors, int counted);
    string seen = "";
    string expected = "";
    foreach (last_block_lengths[index]) seen = {seen, $sformatf(" %0d", last_block_lengths[index])};
    foreach (wanted[index]) expected = {expected, $sformatf(" %0d", wanted[index])};
    $display("[tb] case %0d: %0d block(s), datagrams%s, in_csum_errors rose by %0d", tag, blocks, seen, errors);
    if (blocks != 1) fail($sformatf("case %0d: %0d IN blocks, expected 1", tag, blocks));
    if (seen != expected) fail($sformatf("case %0d: block holds datagrams of%s bytes, expected%s", tag, seen, expected));
    if (errors != counted) fail($sformatf("case %0d: in_csum_errors rose by %0d, expected %0d", tag, errors, counted));
  endfunction

  // Verify and drop changed under an open block, both ways
  task automatic test_verify_copy();
    settings_t opening = default_settings();
    settings_t later;
    dynamic_start();
    set_throttle(100, 100, 100, 100);
    opening.timeout = 0;
    later = opening;

    // verify on and drop on in the copy: rewound and counted
    opening.verify = 1;
    opening.drop = 1;
    later.verify = 0;
    later.drop = 0;
    verify_copy_case(1, opening, later);

    // verify on and drop off in the copy: kept and counted
    opening.drop = 0;
    later.drop = 1;
    verify_copy_case(2, opening, later);

    // verify off and drop on in the copy: kept and not counted, and the layout keeps the copy too
    opening.verify = 0;
    opening.drop = 1;
    later.verify = 1;
    later.drop = 1;
    later.ntb32 = 1;
    later.divisor_log2 = 6;
    later.remainder = 5;
    later.limit = 2;
    later.max_block = 2048;
    verify_copy_case(3, opening, later);

    // drop on in the copy and off in the later settings: rewound and counted
    opening.verify = 1;
    opening.drop = 1;
    later = opening;
    later.drop = 0;
    verify_copy_case(4, opening, later);

    verify_copy_retaken(5);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    int seed;
    bit short_first_reset;
    error_count = 0;
    last_activity = 0.0;
    random_state = 32'h2545F491;
    if ($value$plusargs("seed=%d", seed)) random_state ^= seed * 32'h9E3779B9;
    if (random_state == 0) random_state = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "in_layout";
    trace = $test$plusargs("trace");
    short_first_reset = test_name == "reset_both";
    script_mode = 1;
    measure = 0;
    rx_stall_cycles = 0;
    tx_idle_cycles = 0;
    usb_in_gap_cycles = 0;
    usb_in_gap_total = 0;
    tx_started = 0;
    measured_mac_cycles = 0;
    usb_out_queue.delete();
    usb_out_packet = null;
      usb_out_busy = 0;
    usb_out_position = 0;
    usb_out_busy = 0;
    usb_out_hold = 0;
    usb_out_discarded = 0;
    usb_out_taken_in_reset = 0;
    usb_out_accepted_after_reset = 0;
    usb_out_tvalid = 0;
    usb_out_tdata = '0;
    usb_out_tkeep = '0;
    usb_out_tlast = 0;
    usb_out_tuser = 0;
    usb_in_tready = 0;
    usb_in_open = 0;
    usb_in_discarded = 0;
    usb_in_packets = 0;
    usb_in_starts = 0;
    usb_in_valid_cycles = 0;
    usb_in_start_time = 0.0;
    mac_rx_queue.delete();
    mac_rx_frame = null;
      mac_rx_busy = 0;
    mac_rx_position = 0;
    mac_rx_busy = 0;
    mac_rx_line_rate = 0;
    mac_rx_idle = 0;
    mac_rx_debt = 0;
    mac_rx_hold = 0;
    mac_rx_cut = 0;
    mac_rx_taken_in_reset = 0;
    mac_rx_last_time = 0.0;
    mac_rx_tvalid = 0;
    mac_rx_tdata = '0;
    mac_rx_tkeep = '0;
    mac_rx_tlast = 0;
    mac_rx_tuser = 0;
    mac_tx_tready = 0;
    mac_tx_line_rate = 0;
    mac_tx_idle = 0;
    mac_tx_debt = 0;
    mac_tx_aborts = 0;
    mac_tx_frames = 0;
    mac_tx_cut = 0;
    mac_tx_beats = 0;
    tx_abort_allowed = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    any_low_edges = 0;
    any_high_edges = 0;
    mac_low_edges = 0;
    mac_high_edges = 0;
    responses_checked = 0;
    responses_ahead = 0;
    dyn_sequence = 0;
    frame_serial = 0;
    last_flush_time = -1.0;
    foreach (counter_base[number]) counter_base[number] = 0;
    clear_accounting();
    set_throttle(100, 100, 100, 100);
    in_settings = default_settings();
    stream_settings = default_settings();
    block_open = 0;
    block_last_frame = null;
    foreach (pool_index[index]) pool_index[index] = 32'hFFFFFFFF;
    $readmemh("tests/cases/pool.index.hex", pool_index);
    $readmemh("tests/cases/pool.data.hex", pool_data);
    pool_count = 0;
    while (pool_count < POOL_INDEX_WORDS / 4 && pool_index[4 * pool_count] != 32'hFFFFFFFF) pool_count++;
    if (pool_count == 0) begin
      fail("cannot read tests/cases/pool.index.hex");
      finish_bench();
    end

    // power-up reset, at the minimum length for reset_both
    core_rst_n = 0;
    mac_rst_n = 0;
    $display("[tb] test %s, core_clk %0.3f ns, mac_clk %0.3f ns", test_name, core_period, mac_period);
    if (short_first_reset) begin
      fork
        core_wait(24);
        mac_wait(8);
      join
    end else begin
      core_wait(40);
      mac_wait(12);
    end
    #(core_period * 0.3);
    core_rst_n = 1;
    mac_rst_n = 1;
    last_activity = $realtime;

    case (test_name)
      "in_layout", "in_frames", "out_parse", "out_many", "config": run_script(test_name);
      "reset_core": test_reset_core();
      "reset_mac": test_reset_mac();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      "workload": test_workload();
      "random": test_random();
      "verify_copy": test_verify_copy();
      default: fail({"unknown test ", test_name});
    endcase
    $display("[tb] summary: %0d IN packets, %0d TX frames, %0d responses checked, %0d ahead of their flushed block; usb_out packets cut by reset %0d, usb_in packets cut %0d, mac_rx frames cut %0d, mac_tx frames cut %0d, abort beats %0d, beats taken in reset windows %0d (usb_out) %0d (mac_rx)",
             usb_in_packets, mac_tx_frames, responses_checked, responses_ahead, usb_out_discarded, usb_in_discarded, mac_rx_cut, mac_tx_cut, mac_tx_aborts,
             usb_out_taken_in_reset, mac_rx_taken_in_reset);
    if (!script_mode && responses_checked == 0) fail("no response packet was checked");
    if (usb_in_packets == 0) fail("no packet seen on usb_in");
    finish_bench();
  end

endmodule
