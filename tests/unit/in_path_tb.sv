// IN path unit testbench

`timescale 1ns/1ps

// Behavioral model of the kit's latch-based clock gate
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Behavioral single-port RAM, one cycle read latency
module in_path_tb_ram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] memory [256];

  // start from garbage so that unwritten bytes show up
  initial begin
    for (int i = 0; i < 256; i++) begin
      for (int j = 0; j < WIDTH; j += 32) begin
        memory[i][j +: 32] = $urandom();
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      if (we) begin
        memory[addr] <= wdata;
      end else begin
        rdata <= memory[addr];
      end
    end
  end

endmodule

module in_path_tb;
  import ncm_pkg::*;

  localparam int DESC_DEPTH = 24;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // device under test

  ncm_settings_t settings;
  logic          flush_req;
  logic          beat_valid;
  logic          beat_ready;
  in_beat_t      beat;

  logic          xbar_beat_valid;
  logic          xbar_beat_first;
  logic [127:0]  xbar_beat_data;
  logic [4:0]    xbar_beat_bytes;
  logic [3:0]    xbar_beat_rotate;
  logic          xbar_cmd_flush;
  logic          xbar_cmd_rewind;
  logic          xbar_cmd_half;
  logic [8:0]    xbar_cmd_row;
  logic          xbar_row_valid;
  logic          xbar_row_half;
  logic [8:0]    xbar_row_index;
  logic [127:0]  xbar_row_data;

  logic          drain_block_valid;
  logic          drain_block_half;
  logic [13:0]   drain_block_length;
  logic          drain_block_done;
  logic          drain_read_valid;
  logic          drain_read_half;
  logic [8:0]    drain_read_row;

  logic [3:0]        asm_ce;
  logic [3:0]        asm_we;
  logic [3:0][7:0]   asm_addr;
  logic [3:0][127:0] asm_wdata;
  logic [3:0][127:0] asm_rdata;
  logic              ptr_ce;
  logic              ptr_we;
  logic [7:0]        ptr_addr;
  logic [63:0]       ptr_wdata;
  logic [63:0]       ptr_rdata;

  logic          resp_pending;
  logic          resp_start;
  logic [1:0]    resp_index;
  logic [127:0]  resp_data;

  logic [127:0]  usb_in_tdata;
  logic [15:0]   usb_in_tkeep;
  logic          usb_in_tlast;
  logic          usb_in_tuser;
  logic          usb_in_tvalid;
  logic          usb_in_tready;

  logic event_in_datagrams;
  logic event_in_drop_mac;
  logic event_in_csum_errors;
  logic event_in_drop_length;
  logic event_in_drop_reset;
  logic event_in_blocks;

  in_block #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_block (
    .clk                  (clk),
    .rst                  (rst),
    .test_en              (1'b0),
    .settings             (settings),
    .flush_req            (flush_req),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat                 (beat),
    .xbar_beat_valid      (xbar_beat_valid),
    .xbar_beat_first      (xbar_beat_first),
    .xbar_beat_data       (xbar_beat_data),
    .xbar_beat_bytes      (xbar_beat_bytes),
    .xbar_beat_rotate     (xbar_beat_rotate),
    .xbar_cmd_flush       (xbar_cmd_flush),
    .xbar_cmd_rewind      (xbar_cmd_rewind),
    .xbar_cmd_half        (xbar_cmd_half),
    .xbar_cmd_row         (xbar_cmd_row),
    .xbar_row_valid       (xbar_row_valid),
    .xbar_row_half        (xbar_row_half),
    .xbar_row_index       (xbar_row_index),
    .xbar_row_data        (xbar_row_data),
    .drain_block_valid    (drain_block_valid),
    .drain_block_half     (drain_block_half),
    .drain_block_length   (drain_block_length),
    .drain_block_done     (drain_block_done),
    .drain_read_valid     (drain_read_valid),
    .drain_read_half      (drain_read_half),
    .drain_read_row       (drain_read_row),
    .asm_ce               (asm_ce),
    .asm_we               (asm_we),
    .asm_addr             (asm_addr),
    .asm_wdata            (asm_wdata),
    .ptr_ce               (ptr_ce),
    .ptr_we               (ptr_we),
    .ptr_addr             (ptr_addr),
    .ptr_wdata            (ptr_wdata),
    .ptr_rdata            (ptr_rdata),
    .event_in_datagrams   (event_in_datagrams),
    .event_in_drop_mac    (event_in_drop_mac),
    .event_in_csum_errors (event_in_csum_errors),
    .event_in_drop_length (event_in_drop_length),
    .event_in_drop_reset  (event_in_drop_reset)
  );

  in_xbar u_xbar (
    .clk         (clk),
    .rst         (rst),
    .test_en     (1'b0),
    .beat_valid  (xbar_beat_valid),
    .beat_first  (xbar_beat_first),
    .beat_data   (xbar_beat_data),
    .beat_bytes  (xbar_beat_bytes),
    .beat_rotate (xbar_beat_rotate),
    .cmd_flush   (xbar_cmd_flush),
    .cmd_rewind  (xbar_cmd_rewind),
    .cmd_half    (xbar_cmd_half),
    .cmd_row     (xbar_cmd_row),
    .row_valid   (xbar_row_valid),
    .row_half    (xbar_row_half),
    .row_index   (xbar_row_index),
    .row_data    (xbar_row_data)
  );

  in_drain u_drain (
    .clk             (clk),
    .rst             (rst),
    .test_en         (1'b0),
    .block_valid     (drain_block_valid),
    .block_half      (drain_block_half),
    .block_length    (drain_block_length),
    .block_done      (drain_block_done),
    .read_valid      (drain_read_valid),
    .read_half       (drain_read_half),
    .read_row        (drain_read_row),
    .asm_rdata       (asm_rdata),
    .resp_pending    (resp_pending),
    .resp_start      (resp_start),
    .resp_index      (resp_index),
    .resp_data       (resp_data),
    .usb_in_tdata    (usb_in_tdata),
    .usb_in_tkeep    (usb_in_tkeep),
    .usb_in_tlast    (usb_in_tlast),
    .usb_in_tuser    (usb_in_tuser),
    .usb_in_tvalid   (usb_in_tvalid),
    .usb_in_tready   (usb_in_tready),
    .event_in_blocks (event_in_blocks)
  );

  for (genvar k = 0; k < 4; k++) begin : g_bank
    in_path_tb_ram #(.WIDTH(128)) u_bank (
      .clk   (clk),
      .ce    (asm_ce[k]),
      .we    (asm_we[k]),
      .addr  (asm_addr[k]),
      .wdata (asm_wdata[k]),
      .rdata (asm_rdata[k])
    );
  end

  in_path_tb_ram #(.WIDTH(64)) u_pointer_table (
    .clk   (clk),
    .ce    (ptr_ce),
    .we    (ptr_we),
    .addr  (ptr_addr),
    .wdata (ptr_wdata),
    .rdata (ptr_rdata)
  );

  // response source in place of the counters

  logic [7:0] response_tag = 8'd0;
  logic       response_request = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_pending <= 1'b0;
    end else if (response_request) begin
      resp_pending <= 1'b1;
    end else if (resp_start) begin
      resp_pending <= 1'b0;
    end
  end

  assign resp_data = {8'hA5, response_tag, 14'd0, resp_index, 96'h0123_4567_89AB_CDEF_0F1E_2D3C};

  // frame source

  typedef struct {
    int id;
    int length;
    bit mac_err;
    bit csum_bad;
    bit aborted;
    int settings_id;
  } frame_t;

  frame_t       send_queue[$];
  frame_t       expect_queue[$];
  ncm_settings_t settings_table[$];
  int           current_settings_id;

  int expect_datagrams = 0;
  int expect_drop_mac = 0;
  int expect_csum_errors = 0;
  int expect_drop_length = 0;
  int expect_drop_reset = 0;

  function automatic logic [7:0] frame_byte(int id, int index);
    int unsigned mix;
    mix = (id * 32'd2654435761) ^ (index * 32'd40503) ^ 32'h5bd1e995;
    mix = mix ^ (mix >> 13);
    mix = mix * 32'd1274126177;
    return mix[23:16];
  endfunction

  // Queue one frame; judge_frame decides what the block must show for it
  int next_frame_id = 1;

  task automatic queue_frame(int length, bit mac_err = 0, bit csum_bad = 0, bit aborted = 0);
    frame_t frame;
    frame.id = next_frame_id;
    frame.length = length;
    frame.mac_err = mac_err;
    frame.csum_bad = csum_bad;
    frame.aborted = aborted;
    frame.settings_id = -1;
    next_frame_id++;
    send_queue.push_back(frame);
  endtask

  // block that the model fills, and the settings copy it took
  bit     model_open = 0;
  int     model_copy_id = 0;
  int     model_count = 0;
  int     model_end = 0;
  longint model_last_beat = 0;

  // Judges a frame as its first beat enters in_block, by the copy of the block
  // that it lands in. An empty block copies the settings in force, so a block
  // whose first frame is dropped takes a new copy at the next frame.
  function automatic void judge_frame(ref frame_t frame);
    ncm_settings_t s;
    int room_end;
    s = settings_table[model_copy_id];
    if (model_open && s.timeout != 0 && cycle - model_last_beat > 16 * longint'(s.timeout)) model_open = 0;
    if (!model_open) begin
      model_copy_id = current_settings_id;
      model_count = 0;
      model_end = settings_table[model_copy_id].ntb32 ? 16 : 12;
    end
    s = settings_table[model_copy_id];
    frame.settings_id = model_copy_id;

    // drops and counts
    if (frame.aborted) begin
      expect_drop_reset++;
      return;
    end
    if (frame.mac_err) begin
      expect_drop_mac++;
      return;
    end
    if (frame.length < 14 || frame.length > 1518) begin
      expect_drop_length++;
      return;
    end
    if (frame.csum_bad && s.verify_en) begin
      expect_csum_errors++;
      if (s.drop_en) return;
    end

    // commit, then close by room or limit
    expect_datagrams++;
    expect_queue.push_back(frame);
    model_open = 1;
    model_count++;
    model_end = align_offset(model_end, s) + frame.length;
    room_end = ((align_offset(model_end, s) + 1518 + 15) / 16) * 16 + ndp_size(model_count + 1, s.ntb32);
    if (room_end > {s.in_max_block[13:4], 4'd0} || model_count >= s.dgram_limit) model_open = 0;
  endfunction

  // drive beats back to back
  frame_t current_frame;
  bit     frame_active = 0;
  int     frame_offset = 0;
  bit     abort_beat = 0;
  longint first_accept = -1;
  longint last_accept = 0;
  longint accepted_beats = 0;
  longint accepted_frames = 0;

  function automatic int abort_point(frame_t frame);
    return ((frame.length / 2) < 16) ? 16 : ((frame.length / 2) & ~15);
  endfunction

  function automatic in_beat_t load_beat();
    int remaining;
    in_beat_t beat;
    beat.data = '0;
    beat.mac_err = 1'b0;
    beat.aborted = 1'b0;
    beat.csum_bad = 1'b0;
    beat.last = 1'b0;
    if (abort_beat) begin
      beat.bytes = 5'd1;
      beat.last = 1'b1;
      beat.aborted = 1'b1;
      return beat;
    end
    remaining = current_frame.length - frame_offset;
    for (int k = 0; k < 16; k++) begin
      if (k < remaining) begin
        beat.data[8*k +: 8] = frame_byte(current_frame.id, frame_offset + k);
      end
    end
    if (remaining <= 16 && !current_frame.aborted) begin
      beat.bytes = 5'(remaining);
      beat.last = 1'b1;
      beat.mac_err = current_frame.mac_err;
      beat.csum_bad = current_frame.csum_bad;
    end else begin
      beat.bytes = 5'd16;
    end
    return beat;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      frame_active = 0;
    end else begin
      if (beat_valid && beat_ready) begin
        accepted_beats++;
        last_accept = cycle;
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        if (frame_offset == 0 && !abort_beat) begin
          judge_frame(current_frame);
        end
        if (beat.last) begin
          model_last_beat = cycle;
        end
        if (abort_beat) begin
          abort_beat = 0;
          frame_active = 0;
          accepted_frames++;
        end else if (beat.last) begin
          frame_active = 0;
          accepted_frames++;
        end else begin
          frame_offset += 16;
          // an aborted frame stops halfway and ends with a separate beat
          if (current_frame.aborted && frame_offset >= abort_point(current_frame)) begin
            abort_beat = 1;
          end
        end
      end
      if (!frame_active && !abort_beat && send_queue.size() > 0) begin
        current_frame = send_queue.pop_front();
        frame_active = 1;
        frame_offset = 0;
      end
      if (frame_active || abort_beat) begin
        beat <= load_beat();
        beat_valid <= 1'b1;
      end else begin
        beat_valid <= 1'b0;
      end
    end
  end

  // output monitor and block checker

  logic [7:0] block_bytes [8192];
  int         block_fill = 0;
  bit         in_block_stream = 0;
  bit         in_response = 0;
  int         response_beat = 0;
  int         blocks_seen = 0;
  int         responses_seen = 0;
  int         idle_closed_blocks = 0;
  int         errors = 0;
  int         sequence_expected = 0;
  longint     gap_cycles = 0;
  bit         ready_random = 0;

  always @(posedge clk) begin
    if (rst) begin
      usb_in_tready <= 1'b0;
    end else begin
      usb_in_tready <= ready_random ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  function automatic int field16(int offset);
    return {block_bytes[offset + 1], block_bytes[offset]};
  endfunction

  function automatic int field32(int offset);
    return {block_bytes[offset + 3], block_bytes[offset + 2], block_bytes[offset + 1], block_bytes[offset]};
  endfunction

  function automatic int align_offset(int end_offset, ncm_settings_t s);
    int divisor;
    int remainder;
    divisor = 1 << ((s.divisor_log2 > 6) ? 6 : s.divisor_log2);
    remainder = s.remainder & (divisor - 1);
    return end_offset + ((remainder - end_offset) & (divisor - 1));
  endfunction

  function automatic int ndp_size(int count, bit ntb32);
    return ntb32 ? (16 + 8 * (count + 1)) : (8 + 4 * (count + 1));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d block %0d: %s", cycle, blocks_seen, text);
    end
  endfunction

  task automatic check_block(int length);
    ncm_settings_t s;
    bit ntb32;
    int header;
    int ndp_index;
    int ndp_length;
    int count;
    int previous_end;
    int entry_index;
    int entry_length;
    int entry_size;
    int room_end;
    int max_block;
    frame_t frame;

    if (expect_queue.size() == 0) begin
      fail("block without expected datagrams");
      return;
    end
    s = settings_table[expect_queue[0].settings_id];
    ntb32 = s.ntb32;
    header = ntb32 ? 16 : 12;
    max_block = {s.in_max_block[13:4], 4'd0};

    // transfer header
    if (field32(0) != (ntb32 ? 32'h686D636E : 32'h484D434E)) fail("NTH signature");
    if (field16(4) != header) fail("NTH header length");
    if (field16(6) != (sequence_expected & 16'hFFFF)) fail($sformatf("sequence %0d, expected %0d", field16(6), sequence_expected));
    sequence_expected++;
    if ((ntb32 ? field32(8) : field16(8)) != length) fail($sformatf("block length field %0d, sent %0d", ntb32 ? field32(8) : field16(8), length));
    ndp_index = ntb32 ? field32(12) : field16(10);
    if (ndp_index % 16 != 0) fail("NDP index not on a row");
    if (ndp_index + 8 > length) begin
      fail("NDP index outside the block");
      return;
    end

    // datagram pointer table
    if (field32(ndp_index) != (ntb32 ? 32'h306D636E : 32'h304D434E)) fail("NDP signature");
    ndp_length = field16(ndp_index + 4);
    entry_size = ntb32 ? 8 : 4;
    count = (ndp_length - (ntb32 ? 16 : 8)) / entry_size - 1;
    if (ndp_length != ndp_size(count, ntb32)) fail("NDP length");
    if (ndp_index + ndp_length != length) fail("block length is not NDP end");
    if (ntb32) begin
      if (field16(ndp_index + 6) != 0 || field32(ndp_index + 8) != 0 || field32(ndp_index + 12) != 0) fail("NDP32 reserved or next");
    end else begin
      if (field16(ndp_index + 6) != 0) fail("NDP16 next");
    end

    // datagrams in order, with zero padding between them
    previous_end = header;
    for (int i = 0; i <= count; i++) begin
      int entry_offset;
      entry_offset = ndp_index + (ntb32 ? 16 : 8) + i * entry_size;
      entry_index = ntb32 ? field32(entry_offset) : field16(entry_offset);
      entry_length = ntb32 ? field32(entry_offset + 4) : field16(entry_offset + 2);
      if (i == count) begin
        if (entry_index != 0 || entry_length != 0) fail("zero entry");
        break;
      end
      if (expect_queue.size() == 0) begin
        fail("more datagrams than sent");
        return;
      end
      frame = expect_queue.pop_front();
      if (entry_index != align_offset(previous_end, s)) fail($sformatf("datagram %0d index %0d, expected %0d", i, entry_index, align_offset(previous_end, s)));
      if (entry_length != frame.length) fail($sformatf("datagram %0d length %0d, expected %0d", i, entry_length, frame.length));
      for (int k = previous_end; k < entry_index && k < 8192; k++) begin
        if (block_bytes[k] != 0) begin
          fail($sformatf("pad byte %0d is %0h", k, block_bytes[k]));
          break;
        end
      end
      for (int k = 0; k < entry_length && entry_index + k < 8192; k++) begin
        if (block_bytes[entry_index + k] != frame_byte(frame.id, k)) begin
          fail($sformatf("datagram %0d byte %0d of %0d at offset %0d: %02h, expected %02h (block length %0d, divisor log2 %0d, ntb32 %0d)",
                         i, k, entry_length, entry_index + k, block_bytes[entry_index + k], frame_byte(frame.id, k),
                         length, s.divisor_log2, ntb32));
          break;
        end
      end
      previous_end = entry_index + entry_length;

      // the close rules decide where the block ends
      room_end = ((align_offset(previous_end, s) + 1518 + 15) / 16) * 16 + ndp_size(i + 2, ntb32);
      if (i + 1 < count) begin
        if (room_end > max_block) fail("block stayed open past the room rule");
        if (i + 1 >= s.dgram_limit) fail("block stayed open past the datagram limit");
      end else if (room_end <= max_block && i + 1 < s.dgram_limit) begin
        idle_closed_blocks++;
      end
    end
    for (int k = previous_end; k < ndp_index; k++) begin
      if (block_bytes[k] != 0) begin
        fail($sformatf("tail pad byte %0d", k));
        break;
      end
    end
    if (ndp_index != ((previous_end + 15) / 16) * 16) fail("NDP does not start at the next row");
    if (length > max_block) fail("block longer than the maximum");
  endtask

  always @(posedge clk) begin
    if (!rst && usb_in_tvalid && usb_in_tready) begin
      if (usb_in_tuser) begin
        if (in_block_stream) fail("response inside a block");
        if (usb_in_tkeep != 16'hFFFF) fail("response tkeep");
        if (usb_in_tdata[111:96] != {14'd0, 2'(response_beat)} || usb_in_tdata[127:120] != 8'hA5) fail("response data");
        if (usb_in_tlast != (response_beat == 3)) fail("response tlast");
        response_beat++;
        if (usb_in_tlast) begin
          response_beat = 0;
          responses_seen++;
        end
      end else begin
        if (response_beat != 0) fail("block inside a response");
        for (int k = 0; k < 16; k++) begin
          if (usb_in_tkeep[k] && block_fill + k < 8192) begin
            block_bytes[block_fill + k] = usb_in_tdata[8*k +: 8];
          end
        end
        if (!usb_in_tlast && usb_in_tkeep != 16'hFFFF) fail("partial tkeep before tlast");
        block_fill += $countones(usb_in_tkeep);
        in_block_stream = 1;
        if (usb_in_tlast) begin
          check_block(block_fill);
          blocks_seen++;
          block_fill = 0;
          in_block_stream = 0;
        end
      end
    end
    if (!rst && in_block_stream && usb_in_tready && !usb_in_tvalid) begin
      gap_cycles++;
    end
  end

  // reasons for input stalls
  longint stall_half = 0;
  longint stall_pad = 0;
  longint stall_queue = 0;
  longint stall_decide = 0;
  longint stall_close = 0;

  always @(posedge clk) begin
    if (!rst && u_block.head_valid && u_block.state == 0 && !u_block.can_start) begin
      if (u_block.idle_close) stall_close++;
      else if (u_block.fresh && u_block.half_busy[u_block.fill_half]) stall_half++;
      else if (u_block.queue_count >= DESC_DEPTH) stall_queue++;
      else stall_pad++;
    end
    if (!rst && u_block.state == 3) stall_decide++;
  end

  // closes that no rule of size or count explains
  int     timeout_closes = 0;
  int     flush_closes = 0;
  longint last_commit = 0;

  always @(posedge clk) begin
    if (!rst && u_block.commit) last_commit = cycle;
    if (!rst && u_block.idle_close) begin
      if (u_block.timeout_hit) begin
        timeout_closes++;
        if (cycle - last_commit < 16 * longint'(u_block.block_settings.timeout)) fail("timeout close too early");
      end else begin
        flush_closes++;
      end
    end
  end

  // close to first beat latency
  longint close_time[$];
  longint latency_sum = 0;
  longint latency_count = 0;
  bit     block_started = 0;

  always @(posedge clk) begin
    if (!rst && u_block.close_now) close_time.push_back(cycle);
    if (!rst && usb_in_tvalid && usb_in_tready && !usb_in_tuser) begin
      if (!block_started && close_time.size() > 0) begin
        latency_sum += cycle - close_time.pop_front();
        latency_count++;
      end
      block_started = !usb_in_tlast;
    end
  end

  // count events
  int seen_datagrams = 0;
  int seen_drop_mac = 0;
  int seen_csum_errors = 0;
  int seen_drop_length = 0;
  int seen_drop_reset = 0;
  int seen_blocks = 0;

  always @(posedge clk) begin
    if (!rst) begin
      seen_datagrams += int'(event_in_datagrams);
      seen_drop_mac += int'(event_in_drop_mac);
      seen_csum_errors += int'(event_in_csum_errors);
      seen_drop_length += int'(event_in_drop_length);
      seen_drop_reset += int'(event_in_drop_reset);
      seen_blocks += int'(event_in_blocks);
    end
  end

  // test sequence

  task automatic use_settings(bit ntb32, int divisor_log2, int remainder, int max_block,
                              int limit, int timeout, bit verify = 1, bit drop = 0);
    ncm_settings_t s;
    s = '0;
    s.ntb32 = ntb32;
    s.verify_en = verify;
    s.drop_en = drop;
    s.divisor_log2 = 3'(divisor_log2);
    s.remainder = 6'(remainder & ((1 << divisor_log2) - 1));
    s.in_max_block = 14'(max_block);
    s.dgram_limit = 8'(limit);
    s.timeout = 16'(timeout);
    settings_table.push_back(s);
    current_settings_id = settings_table.size() - 1;
    settings = s;
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_input_idle();
    while (send_queue.size() > 0 || frame_active || abort_beat || beat_valid) begin
      @(posedge clk);
    end
    repeat (12) @(posedge clk);
  endtask

  task automatic pulse_flush();
    @(posedge clk);
    flush_req <= 1'b1;
    model_open = 0;
    @(posedge clk);
    flush_req <= 1'b0;
  endtask

  task automatic wait_drained();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (usb_in_tvalid || beat_valid || drain_block_valid || resp_pending || u_block.close_pending != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // Open a block, change verify and drop under it, then send a frame that fails
  // its checksum. The copy of the open block decides its fate.
  task automatic copy_phase(bit open_verify, bit open_drop, bit later_verify, bit later_drop, bit rewind_first);
    int datagrams_before;
    int errors_before;
    int blocks_before;
    int kept;
    int counted;
    datagrams_before = seen_datagrams;
    errors_before = seen_csum_errors;
    blocks_before = blocks_seen;
    if (rewind_first) begin
      $display("phase block copy verify %0b drop %0b after a rewound first frame, then verify %0b drop %0b",
               open_verify, open_drop, later_verify, later_drop);
    end else begin
      $display("phase block copy verify %0b drop %0b, then verify %0b drop %0b", open_verify, open_drop, later_verify, later_drop);
    end
    use_settings(0, 2, 0, 8192, 128, 0, open_verify, open_drop);

    // the opening frame: good, or failing and rewound
    queue_frame(rewind_first ? 300 : 200, 0, rewind_first, 0);
    wait_input_idle();
    repeat (100) @(posedge clk);
    use_settings(0, 2, 0, 8192, 128, 0, later_verify, later_drop);
    queue_frame(300, 0, 1, 0);
    queue_frame(150);
    wait_input_idle();
    pulse_flush();
    wait_drained();

    // expected apart from the model
    if (rewind_first) begin
      kept = (later_verify && later_drop) ? 1 : 2;
      counted = open_verify + later_verify;
    end else begin
      kept = (open_verify && open_drop) ? 2 : 3;
      counted = open_verify;
    end
    if (blocks_seen - blocks_before != 1) fail($sformatf("copy phase: %0d blocks, expected 1", blocks_seen - blocks_before));
    if (seen_datagrams - datagrams_before != kept) fail($sformatf("copy phase: %0d datagrams, expected %0d", seen_datagrams - datagrams_before, kept));
    if (seen_csum_errors - errors_before != counted) fail($sformatf("copy phase: in_csum_errors rose by %0d, expected %0d", seen_csum_errors - errors_before, counted));
  endtask

  // Run one phase of back-to-back frames and measure the input rate.
  longint total_cycles = 0;
  longint total_beats = 0;
  longint total_frames = 0;
  longint total_drain_wait = 0;
  longint phase_drain_wait = 0;

  task automatic measured_phase(string name, int frames, int min_length, int max_length);
    longint beats_before;
    longint frames_before;
    longint cycles;
    longint beats;
    longint count;
    longint half0, pad0, queue0, close0, decide0;
    beats_before = accepted_beats;
    frames_before = accepted_frames;
    half0 = stall_half;
    pad0 = stall_pad;
    queue0 = stall_queue;
    close0 = stall_close;
    decide0 = stall_decide;
    first_accept = -1;
    for (int i = 0; i < frames; i++) begin
      queue_frame($urandom_range(min_length, max_length));
    end
    wait_input_idle();
    cycles = last_accept - first_accept + 1;
    beats = accepted_beats - beats_before;
    count = accepted_frames - frames_before;
    total_cycles += cycles;
    total_beats += beats;
    total_frames += count;
    phase_drain_wait = stall_half - half0;
    $display("phase %-28s frames %5d beats %6d cycles %6d beats/cycle %0.4f bubbles/datagram %0.3f (half %0d pad %0d queue %0d close %0d decide %0d)",
             name, count, beats, cycles, real'(beats) / real'(cycles),
             real'(cycles - beats) / real'(count), stall_half - half0, stall_pad - pad0, stall_queue - queue0,
             stall_close - close0, stall_decide - decide0);
    pulse_flush();
    wait_drained();
  endtask

  initial begin
    flush_req = 1'b0;
    use_settings(0, 2, 0, 8192, 128, 64);
    repeat (30) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // rate over every divisor, both formats, 60 to 1518 bytes
    for (int log2 = 0; log2 <= 6; log2++) begin
      for (int format = 0; format < 2; format++) begin
        use_settings(format[0], log2, $urandom_range(0, 63), 8192, 128, 0);
        measured_phase($sformatf("div %0d ntb%0d", 1 << log2, format ? 32 : 16), 120, 60, 1518);
        total_drain_wait += phase_drain_wait;
      end
    end
    $display("FIGURE in_beats_per_cycle %0.4f", real'(total_beats) / real'(total_cycles));
    $display("FIGURE in_bubbles_per_datagram %0.4f", real'(total_cycles - total_beats) / real'(total_frames));
    // split the bubbles into the builder's own and the waits for the draining half
    $display("FIGURE in_builder_bubbles_per_datagram %0.4f",
             real'(total_cycles - total_beats - total_drain_wait) / real'(total_frames));
    $display("FIGURE in_drain_wait_per_datagram %0.4f", real'(total_drain_wait) / real'(total_frames));

    // small frames
    use_settings(0, 2, 0, 8192, 128, 0);
    measured_phase("60-byte frames", 400, 60, 60);
    use_settings(1, 6, 17, 8192, 128, 0);
    measured_phase("60-byte frames div 64", 400, 60, 60);
    use_settings(0, 0, 0, 8192, 128, 0);
    measured_phase("14 to 64 bytes", 400, 14, 64);
    use_settings(1, 6, 50, 8192, 128, 0);
    measured_phase("14 to 40 bytes div 64", 300, 14, 40);

    // first datagram inside row 0 of an NTH16
    for (int log2 = 0; log2 <= 2; log2++) begin
      for (int remainder = 0; remainder < 4; remainder++) begin
        use_settings(0, log2, remainder, 2048, 128, 0);
        measured_phase("row 0 datagram", 6, 14, 200);
      end
    end

    // every end position inside a row, small blocks and limits
    use_settings(0, 4, 5, 2048, 3, 0);
    measured_phase("limit 3, 2 KB", 60, 14, 1518);
    use_settings(1, 3, 1, 4096, 7, 0);
    measured_phase("limit 7, 4 KB", 60, 100, 1000);
    use_settings(0, 1, 1, 8192, 1, 0);
    measured_phase("limit 1", 20, 14, 300);

    // drops of every kind, and a kept frame that fails its checksum
    use_settings(0, 2, 2, 8192, 128, 0, 1, 1);
    for (int i = 0; i < 200; i++) begin
      case ($urandom_range(0, 9))
        0: queue_frame($urandom_range(60, 1518), 1, 0, 0);
        1: queue_frame($urandom_range(60, 1518), 0, 1, 0);
        2: queue_frame($urandom_range(1519, 2100));
        3: queue_frame($urandom_range(1, 13));
        4: queue_frame($urandom_range(40, 1600), 0, 0, 1);
        default: queue_frame($urandom_range(14, 1518));
      endcase
    end
    wait_input_idle();
    pulse_flush();
    wait_drained();
    use_settings(1, 0, 0, 8192, 128, 0, 1, 0);
    for (int i = 0; i < 50; i++) begin
      queue_frame($urandom_range(14, 1518), 0, $urandom_range(0, 1), 0);
    end
    queue_frame(1519);
    queue_frame(2000);
    queue_frame(100);
    wait_input_idle();
    pulse_flush();
    wait_drained();

    // idle timeout closes the block
    timeout_closes = 0;
    use_settings(0, 2, 0, 8192, 128, 4);
    for (int i = 0; i < 5; i++) begin
      queue_frame($urandom_range(60, 400));
      wait_input_idle();
      repeat (200) @(posedge clk);
    end
    wait_drained();
    if (timeout_closes != 5) fail($sformatf("%0d blocks closed by the timeout, expected 5", timeout_closes));

    // a settings change does not touch the open block
    use_settings(0, 6, 3, 8192, 128, 0);
    for (int i = 0; i < 3; i++) queue_frame($urandom_range(60, 300));
    wait_input_idle();
    use_settings(1, 0, 0, 8192, 128, 0);
    for (int i = 0; i < 30; i++) queue_frame($urandom_range(60, 1518));
    wait_input_idle();
    pulse_flush();
    wait_drained();

    // verify and drop from the block copy, both ways
    copy_phase(1, 1, 0, 0, 0);
    copy_phase(1, 0, 0, 1, 0);
    copy_phase(0, 1, 1, 1, 0);
    copy_phase(1, 1, 1, 0, 0);
    copy_phase(1, 1, 1, 0, 1);

    // back pressure on usb_in with response packets
    ready_random = 1;
    use_settings(1, 5, 9, 8192, 128, 0);
    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < 30; i++) begin
        queue_frame($urandom_range(14, 1518));
      end
      repeat ($urandom_range(100, 900)) @(posedge clk);
      while (resp_pending) @(posedge clk);
      response_tag <= 8'(round);
      response_request <= 1'b1;
      @(posedge clk);
      response_request <= 1'b0;
    end
    wait_input_idle();
    pulse_flush();
    wait_drained();
    ready_random = 0;

    // results
    $display("blocks %0d, responses %0d, datagrams expected %0d seen %0d, left unchecked %0d",
             blocks_seen, responses_seen, expect_datagrams, seen_datagrams, expect_queue.size());
    if (expect_queue.size() != 0) fail("datagrams never drained");
    if (seen_datagrams != expect_datagrams) fail("in_datagrams count");
    if (seen_drop_mac != expect_drop_mac) fail($sformatf("in_drop_mac %0d, expected %0d", seen_drop_mac, expect_drop_mac));
    if (seen_csum_errors != expect_csum_errors) fail($sformatf("in_csum_errors %0d, expected %0d", seen_csum_errors, expect_csum_errors));
    if (seen_drop_length != expect_drop_length) fail($sformatf("in_drop_length %0d, expected %0d", seen_drop_length, expect_drop_length));
    if (seen_drop_reset != expect_drop_reset) fail($sformatf("in_drop_reset %0d, expected %0d", seen_drop_reset, expect_drop_reset));
    if (seen_blocks != blocks_seen) fail("in_blocks count");
    if (responses_seen != 5) fail($sformatf("responses %0d, expected 5", responses_seen));
    $display("FIGURE usb_in_gap_cycles %0d", gap_cycles);
    $display("close to first beat: %0.1f cycles average", real'(latency_sum) / real'(latency_count));
    $display("blocks closed by flush %0d, by timeout %0d", flush_closes, timeout_closes);
    if (idle_closed_blocks != flush_closes + timeout_closes) fail("blocks closed early without a flush or timeout");
    if (errors == 0) begin
      $display("PASS in_path_tb");
    end else begin
      $display("FAIL in_path_tb: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2000000;
    $display("FAIL in_path_tb: time-out");
    $finish;
  end

endmodule
