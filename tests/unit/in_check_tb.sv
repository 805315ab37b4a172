// IN checksum verifier testbench

`timescale 1ps/1ps

module in_check_tb;
  import ncm_pkg::*;

  localparam int RING = 8192;
  localparam int LATENCY = 5;

  int unsigned seed = 1;
  int unsigned frame_count = 3000;

  logic     clk = 1'b0;
  logic     rst = 1'b1;
  logic     in_valid = 1'b0;
  logic     in_ready;
  in_beat_t in_beat;
  logic     out_valid;
  logic     out_ready = 1'b0;
  in_beat_t out_beat;

  in_check u_check (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_beat   (in_beat),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_beat  (out_beat)
  );

  always #500 clk = ~clk;

  // frame under construction
  logic [7:0] frame [0:4095];
  int         frame_length;
  string      frame_kind;

  // beats in flight, with the expected verdict on the last one
  logic [127:0] ring_data [0:RING-1];
  logic [4:0]   ring_bytes [0:RING-1];
  logic         ring_last [0:RING-1];
  logic         ring_mac_err [0:RING-1];
  logic         ring_aborted [0:RING-1];
  logic         ring_bad [0:RING-1];
  longint       ring_time [0:RING-1];
  string        ring_kind [0:RING-1];
  int           write_index = 0;
  int           send_index = 0;
  int           check_index = 0;

  int  valid_percent = 80;
  int  ready_percent = 80;
  bit  exact_latency = 1'b0;
  longint cycle = 0;
  int  errors = 0;
  int  checked_frames = 0;
  int  bad_frames = 0;
  int  stall_cycles = 0;
  string kind_name [0:63];
  int  kind_total [0:63];
  int  kind_used = 0;

  task automatic fail(input string text);
    errors++;
    $display("IN_CHECK FAIL t=%0t %s", $time, text);
    if (errors > 20) begin
      $display("IN_CHECK FAIL too many errors");
      $finish;
    end
  endtask

  // ------------------------------------------------------------------
  // reference model, from the checksum rules of the specification

  function automatic int ones_sum(input int start, input int length, input int initial_sum);
    int total;
    total = initial_sum;
    for (int index = 0; index + 1 < length; index += 2) begin
      total += {frame[start + index], frame[start + index + 1]};
    end
    if (length % 2 == 1) begin
      total += {frame[start + length - 1], 8'h00};
    end
    while (total > 32'hFFFF) begin
      total = (total & 32'hFFFF) + (total >> 16);
    end
    return total;
  endfunction

  function automatic int pseudo_sum(input int offset, input int header_length, input int total_length);
    int total;
    total = 0;
    for (int index = 12; index < 20; index += 2) begin
      total += {frame[offset + index], frame[offset + index + 1]};
    end
    total += frame[offset + 9];
    total += total_length - header_length;
    return total;
  endfunction

  function automatic bit frame_passes();
    int ethertype;
    int offset;
    int version;
    int header_length;
    int total_length;
    int flags;
    int protocol;
    int payload;
    int payload_length;
    if (frame_length < 14) return 1'b1;
    ethertype = {frame[12], frame[13]};
    offset = 14;
    if (ethertype == 16'h8100) begin
      if (frame_length < 18) return 1'b1;
      ethertype = {frame[16], frame[17]};
      offset = 18;
    end
    if (ethertype != 16'h0800) return 1'b1;
    if (frame_length < offset + 20) return 1'b0;
    version = frame[offset] >> 4;
    header_length = (frame[offset] & 8'h0F) * 4;
    total_length = {frame[offset + 2], frame[offset + 3]};
    if (version != 4 || header_length < 20) return 1'b0;
    if (total_length < header_length || offset + total_length > frame_length) return 1'b0;
    if (ones_sum(offset, header_length, 0) != 16'hFFFF) return 1'b0;
    flags = {frame[offset + 6], frame[offset + 7]};
    if ((flags & 16'h3FFF) != 0) return 1'b1;
    protocol = frame[offset + 9];
    if (protocol != 6 && protocol != 17) return 1'b1;
    payload = offset + header_length;
    payload_length = total_length - header_length;
    if (protocol == 17 && payload_length >= 8 && frame[payload + 6] == 0 && frame[payload + 7] == 0) return 1'b1;
    return ones_sum(payload, payload_length, pseudo_sum(offset, header_length, total_length)) == 16'hFFFF;
  endfunction

  // ------------------------------------------------------------------
  // frame generator

  function automatic void put16(input int position, input int value);
    frame[position] = 8'(value >> 8);
    frame[position + 1] = 8'(value);
  endfunction

  function automatic void flip(input int position);
    frame[position] = frame[position] ^ (8'h01 << ($urandom % 8));
  endfunction

  // Builds an Ethernet II frame with a correct IPv4 header and L4 checksum,
  // then applies the case's change.
  task automatic build_frame(input int choice);
    bit vlan;
    int offset;
    int options;
    int header_length;
    int protocol;
    int payload_length;
    int total_length;
    int padding;
    int payload;
    int l4_header;
    int field;
    int sum;
    bit fragment;
    bit udp_zero;
    bit force_ffff;

    vlan = ($urandom % 3) == 0;
    offset = vlan ? 18 : 14;
    options = (($urandom % 3) == 0) ? $urandom % 11 : 0;
    header_length = 20 + 4 * options;
    fragment = 1'b0;
    udp_zero = 1'b0;
    force_ffff = 1'b0;
    padding = (($urandom % 4) == 0) ? $urandom % 40 : 0;
    case ($urandom % 6)
      0: protocol = 6;
      1: protocol = 6;
      2: protocol = 17;
      3: protocol = 17;
      4: protocol = 1;
      default: protocol = $urandom % 256;
    endcase
    l4_header = (protocol == 6) ? 20 : (protocol == 17) ? 8 : 0;
    case ($urandom % 4)
      0: payload_length = l4_header + $urandom % 16;
      1: payload_length = l4_header + $urandom % 200;
      2: payload_length = l4_header + $urandom % 1400;
      default: payload_length = l4_header + 1 + $urandom % 64;
    endcase
    frame_kind = (protocol == 6) ? "tcp" : (protocol == 17) ? "udp" : "ip_other";
    if (choice == 10) begin
      // UDP too short to hold its checksum field, with zeros behind it
      protocol = 17;
      payload_length = $urandom % 8;
      padding = 8 + $urandom % 10;
      frame_kind = "udp_short";
    end

    // Ethernet header
    for (int index = 0; index < 12; index++) begin
      frame[index] = 8'($urandom);
    end
    if (vlan) begin
      put16(12, 16'h8100);
      put16(14, $urandom % 65536);
    end
    put16(offset - 2, 16'h0800);

    // IPv4 header
    total_length = header_length + payload_length;
    frame[offset] = 8'h40 | 8'(header_length / 4);
    frame[offset + 1] = 8'($urandom);
    put16(offset + 2, total_length);
    put16(offset + 4, $urandom % 65536);
    put16(offset + 6, (($urandom % 2) == 0) ? 16'h4000 : 16'h0000);
    frame[offset + 8] = 8'($urandom);
    frame[offset + 9] = 8'(protocol);
    put16(offset + 10, 0);
    for (int index = 12; index < header_length; index++) begin
      frame[offset + index] = 8'($urandom);
    end

    // payload
    payload = offset + header_length;
    for (int index = 0; index < payload_length; index++) begin
      frame[payload + index] = 8'($urandom);
    end
    if (protocol == 17 && payload_length >= 8) begin
      put16(payload + 4, payload_length);
    end
    frame_length = payload + payload_length + padding;
    for (int index = payload + payload_length; index < frame_length; index++) begin
      frame[index] = (choice == 10) ? 8'h00 : 8'($urandom);
    end
    if (frame_length < 60 && ($urandom % 2) == 0) begin
      for (int index = frame_length; index < 60; index++) begin
        frame[index] = 8'h00;
      end
      frame_length = 60;
    end

    // UDP cases: no checksum, or a computed checksum of 0 sent as 0xFFFF
    if (choice == 10) begin
      udp_zero = 1'b1;
    end else if (protocol == 17 && ($urandom % 5) == 0) begin
      udp_zero = 1'b1;
      frame_kind = "udp_zero";
    end else if (protocol == 17 && payload_length >= 10 && ($urandom % 5) == 0) begin
      force_ffff = 1'b1;
      frame_kind = "udp_ffff";
    end

    // L4 checksum
    if ((protocol == 6 || protocol == 17) && payload_length >= l4_header) begin
      field = payload + ((protocol == 6) ? 16 : 6);
      put16(field, 0);
      if (force_ffff) begin
        put16(payload + 8, 0);
        sum = ones_sum(payload, payload_length, pseudo_sum(offset, header_length, total_length));
        put16(payload + 8, 16'hFFFF - sum);
        sum = ones_sum(payload, payload_length, pseudo_sum(offset, header_length, total_length));
        if (sum != 16'hFFFF) begin
          fail("generator could not make a zero UDP checksum");
        end
        put16(field, 16'hFFFF);
      end else if (!udp_zero) begin
        sum = ones_sum(payload, payload_length, pseudo_sum(offset, header_length, total_length));
        put16(field, 16'hFFFF & ~sum);
      end
    end

    // the case's change, made before the header checksum when it is in the header
    case (choice)
      1: begin
        // fragment: only the header checksum counts
        put16(offset + 6, (($urandom % 2) == 0) ? 16'h2000 : ($urandom % 8192));
        flip(payload + $urandom % payload_length);
        frame_kind = "fragment_bad_l4";
      end
      2: begin
        frame[offset] = 8'($urandom % 2 == 0 ? 8'h60 : 8'h40) | 8'($urandom % 5);
        frame_kind = "bad_version_or_ihl";
      end
      3: begin
        put16(offset + 2, (($urandom % 2) == 0) ? frame_length - offset + 1 + $urandom % 100 : $urandom % header_length);
        frame_kind = "bad_total_length";
      end
      default: begin
      end
    endcase

    // header checksum
    sum = ones_sum(offset, header_length, 0);
    put16(offset + 10, 16'hFFFF & ~sum);

    // changes after the checksums
    case (choice)
      4: begin
        flip(offset + $urandom % header_length);
        frame_kind = "bad_header_csum";
      end
      5: begin
        if (payload_length > 0) begin
          flip(payload + $urandom % payload_length);
          frame_kind = {frame_kind, "_bad_payload"};
        end
      end
      6: begin
        // padding changed, the sums must not see it
        for (int index = payload + payload_length; index < frame_length; index++) begin
          frame[index] = 8'($urandom);
        end
        frame_kind = {frame_kind, "_padding"};
      end
      7: begin
        // cut inside the headers or the payload
        frame_length = 1 + $urandom % (payload + payload_length);
        frame_kind = "truncated";
      end
      8: begin
        // not IPv4
        put16(offset - 2, (($urandom % 2) == 0) ? 16'h86DD : 16'h0806);
        frame_kind = "not_ipv4";
      end
      9: begin
        // a tag with too little frame behind it, or a bare short frame
        frame_length = ($urandom % 2 == 0) ? 1 + $urandom % 20 : 14 + $urandom % 6;
        frame_kind = "short";
      end
      default: begin
      end
    endcase
  endtask

  function automatic void count_kind(input string name);
    for (int index = 0; index < kind_used; index++) begin
      if (kind_name[index] == name) begin
        kind_total[index]++;
        return;
      end
    end
    kind_name[kind_used] = name;
    kind_total[kind_used] = 1;
    kind_used++;
  endfunction

  // append the frame's beats to the ring
  task automatic queue_frame();
    bit expect_pass;
    bit mac_err;
    bit aborted;
    int beats;
    expect_pass = frame_passes();
    mac_err = ($urandom % 20) == 0;
    aborted = ($urandom % 40) == 0;
    beats = (frame_length + 15) / 16;
    for (int beat_number = 0; beat_number < beats; beat_number++) begin
      int index;
      index = write_index % RING;
      for (int lane = 0; lane < 16; lane++) begin
        int position;
        position = 16 * beat_number + lane;
        ring_data[index][8*lane +: 8] = (position < frame_length) ? frame[position] : 8'($urandom);
      end
      ring_last[index] = (beat_number == beats - 1);
      ring_bytes[index] = ring_last[index] ? 5'(frame_length - 16 * beat_number) : 5'd16;
      ring_mac_err[index] = ring_last[index] & mac_err;
      ring_aborted[index] = ring_last[index] & aborted;
      ring_bad[index] = ring_last[index] & ~expect_pass;
      ring_kind[index] = frame_kind;
      write_index++;
    end
    if (!expect_pass) begin
      bad_frames++;
    end
    count_kind(frame_kind);
  endtask

  // ------------------------------------------------------------------
  // driver and checker

  always @(posedge clk) begin
    cycle++;
    out_ready <= ($urandom % 100) < ready_percent;
    if (in_valid && in_ready) begin
      ring_time[send_index % RING] = cycle;
      send_index++;
    end
    if (in_valid && !in_ready) begin
      stall_cycles++;
    end
    if (rst) begin
      in_valid <= 1'b0;
    end else if ((!in_valid || in_ready) && send_index < write_index) begin
      if (($urandom % 100) < valid_percent) begin
        int index;
        index = send_index % RING;
        in_beat.data <= ring_data[index];
        in_beat.bytes <= ring_bytes[index];
        in_beat.last <= ring_last[index];
        in_beat.mac_err <= ring_mac_err[index];
        in_beat.aborted <= ring_aborted[index];
        in_beat.csum_bad <= 1'b0;
        in_valid <= 1'b1;
      end else begin
        in_valid <= 1'b0;
      end
    end else if (!in_valid || in_ready) begin
      in_valid <= 1'b0;
    end
  end

  logic [127:0] out_data;
  assign out_data = out_beat.data;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      int index;
      index = check_index % RING;
      if (check_index >= send_index) begin
        fail("beat out that was never sent");
      end
      if (out_data != ring_data[index] || out_beat.bytes != ring_bytes[index] || out_beat.last != ring_last[index] ||
          out_beat.mac_err != ring_mac_err[index] || out_beat.aborted != ring_aborted[index]) begin
        fail($sformatf("beat %0d changed on its way through (%s)", check_index, ring_kind[index]));
      end
      if (out_beat.csum_bad !== ring_bad[index]) begin
        fail($sformatf("beat %0d of a %s frame: csum_bad %b, expected %b", check_index, ring_kind[index],
                       out_beat.csum_bad, ring_bad[index]));
      end
      if (exact_latency && cycle - ring_time[index] != LATENCY) begin
        fail($sformatf("beat %0d out after %0d cycles", check_index, cycle - ring_time[index]));
      end
      if (cycle - ring_time[index] < LATENCY) begin
        fail($sformatf("beat %0d out after only %0d cycles", check_index, cycle - ring_time[index]));
      end
      if (ring_last[index]) begin
        checked_frames++;
      end
      check_index++;
    end
  end

  // ------------------------------------------------------------------
  // test sequence

  task automatic run_frames(input int count);
    for (int number = 0; number < count; number++) begin
      int choice;
      wait (write_index - check_index < RING - 200);
      choice = $urandom % 15;
      build_frame(choice);
      queue_frame();
    end
    wait (check_index == write_index);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frame_count));
    $display("IN_CHECK start: seed %0d, %0d frames per phase", seed, frame_count);
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    $display("IN_CHECK phase 1: random valid and ready");
    run_frames(frame_count);
    $display("IN_CHECK phase 1 done: %0d frames, %0d failing verification", checked_frames, bad_frames);

    $display("IN_CHECK phase 2: full rate, latency %0d", LATENCY);
    valid_percent = 100;
    ready_percent = 100;
    @(posedge clk);
    exact_latency = 1'b1;
    stall_cycles = 0;
    run_frames(frame_count / 4);
    exact_latency = 1'b0;
    $display("FIGURE in_check_stall_cycles %0d", stall_cycles);
    if (stall_cycles != 0) begin
      fail("in_ready fell at full rate");
    end

    $display("IN_CHECK phase 3: output stalled half the time");
    valid_percent = 70;
    ready_percent = 50;
    run_frames(frame_count / 4);

    $display("IN_CHECK phase 4: reset in mid-stream, then traffic");
    valid_percent = 90;
    ready_percent = 90;
    for (int number = 0; number < 50; number++) begin
      build_frame($urandom % 15);
      queue_frame();
    end
    repeat (40 + $urandom % 40) @(posedge clk);
    rst <= 1'b1;
    in_valid <= 1'b0;
    repeat (3) @(posedge clk);
    // everything in flight is gone; restart the ring at the next frame
    write_index = 0;
    send_index = 0;
    check_index = 0;
    rst <= 1'b0;
    run_frames(frame_count / 4);

    $display("IN_CHECK totals: %0d frames checked, %0d failing verification", checked_frames, bad_frames);
    for (int index = 0; index < kind_used; index++) begin
      $display("IN_CHECK case %s: %0d", kind_name[index], kind_total[index]);
    end
    if (errors == 0) begin
      $display("IN_CHECK PASS");
    end else begin
      $display("IN_CHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
