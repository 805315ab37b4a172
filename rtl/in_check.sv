// IN checksum verifier

module in_check
  import ncm_pkg::*;
(
  input  logic     clk,
  input  logic     rst,
  input  logic     test_en,

  // beats from in_widen
  input  logic     in_valid,
  output logic     in_ready,
  input  in_beat_t in_beat,

  // beats to in_xbar and in_block
  output logic     out_valid,
  input  logic     out_ready,
  output in_beat_t out_beat
);

  // one full-adder level on 16-bit vectors; the carry out of bit 15 weighs
  // 2^16, which is 1 modulo 0xFFFF, so it wraps to bit 0
  function automatic logic [31:0] add3(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[14:0], carry[15], sum};
  endfunction

  // eight words to a carry-save pair, four levels
  function automatic logic [31:0] add8(input logic [7:0][15:0] word);
    logic [31:0] level1a;
    logic [31:0] level1b;
    logic [31:0] level2a;
    logic [31:0] level2b;
    logic [31:0] level3;
    level1a = add3(word[0], word[1], word[2]);
    level1b = add3(word[3], word[4], word[5]);
    level2a = add3(level1a[15:0], level1a[31:16], level1b[15:0]);
    level2b = add3(level1b[31:16], word[6], word[7]);
    level3 = add3(level2a[15:0], level2a[31:16], level2b[15:0]);
    return add3(level3[15:0], level3[31:16], level2b[31:16]);
  endfunction

  // A carry-save pair is 0 modulo 0xFFFF when its halves add up to 0, 0xFFFF
  // or 0x1FFFE. Only 0xFFFF is tested. A full-adder level gives 0 and 0 only
  // from three zero inputs, and 0xFFFF and 0xFFFF only from three 0xFFFF
  // inputs, so the first needs a frame of zero words (the header holds version
  // 4, the pseudo-header the protocol) and the second an accumulator that was
  // already 0xFFFF and 0xFFFF, which the zero start of each frame rules out.
  function automatic logic sum_is_zero(input logic [15:0] sum, input logic [15:0] carry);
    return (carry == ~sum);
  endfunction

  // handshake and pipeline advance
  logic        accept;
  logic        advance;
  logic        load1;
  logic        skid_valid;
  in_beat_t    skid_beat;
  logic        skid_clk;
  logic [11:0] next_index;

  // stage 1: parse and masks
  logic        valid1;
  in_beat_t    beat1;
  logic [11:0] index1;
  logic        first1;
  logic        second1;
  logic        third1;
  logic        clk1;
  logic [15:0][7:0] byte1;
  logic        depart1;
  logic        vlan_now;
  logic [15:0] lane_ok;
  logic [15:0] header_mask;
  logic [15:0] l4_mask;
  logic [16:0] frame_length;
  logic        header_below;
  logic        header_at;
  logic        l4_below;
  logic        l4_at;
  logic        udp_hit;
  logic [7:0]  word_zero;

  // fields of the frame, from its first two beats
  logic        field_vlan;
  logic        field_type0;
  logic        field_type1;
  logic [7:0]  field_version0;
  logic        field_version_ok;
  logic        field_ihl_ok;
  logic        field_total_ok;
  logic        field_fragment;
  logic        field_tcp;
  logic        field_udp;
  logic        field_udp_zero;
  logic [7:0]  field_protocol;
  logic [2:0]  field_header_row;
  logic [16:0] field_l4_end;
  logic [2:0]  field_udp_row;
  logic [2:0]  field_udp_word;
  logic [15:0] field_l4_length;
  logic [15:0] field_header_fill;
  logic [15:0] field_l4_fill;

  // values taken from the second beat
  logic [7:0]  version_ihl;
  logic [5:0]  header_length;
  logic [15:0] total_length;
  logic [5:0]  fragment_high;
  logic [7:0]  fragment_low;
  logic [7:0]  protocol;
  logic [4:0]  ip_start;
  logic [6:0]  header_end;
  logic [5:0]  udp_word_position;
  logic [16:0] l4_end;

  // stage 2: masked sums
  logic        valid2;
  in_beat_t    beat2;
  logic        first2;
  logic        third2;
  logic [15:0] header_mask2;
  logic [15:0] l4_mask2;
  logic [16:0] frame_length2;
  logic        clk2;
  logic [127:0] data2;
  logic [7:0][15:0] header_words;
  logic [7:0][15:0] l4_words;
  logic [31:0] header_pair;
  logic [31:0] l4_pair;
  logic        is_ipv4;
  logic        header_bad;
  logic        l4_checked;
  logic        udp_skip;

  // stage 3: accumulate
  logic        valid3;
  in_beat_t    beat3;
  logic        first3;
  logic        third3;
  logic [31:0] header_pair3;
  logic [31:0] l4_pair3;
  logic        ipv4_3;
  logic        header_bad3;
  logic        l4_checked3;
  logic        udp_skip3;
  logic        clk3;
  logic [31:0] header_acc;
  logic [31:0] l4_acc;
  logic [31:0] header_acc_next;
  logic [31:0] l4_acc_next;
  logic [31:0] header_base;
  logic [31:0] l4_base;
  logic [31:0] header_partial;
  logic [31:0] l4_partial;
  logic [31:0] l4_merged;
  logic [31:0] pseudo_pair;
  logic [15:0] pseudo_length;
  logic [15:0] pseudo_protocol;

  // stage 4: verdict
  logic        valid4;
  // its csum_bad field is replaced by the verdict
  /* verilator lint_off UNUSEDSIGNAL */
  in_beat_t    beat4;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ipv4_4;
  logic        header_bad4;
  logic        l4_checked4;
  logic        udp_skip4;
  logic        clk4;
  logic        csum_bad;

  // stage 5: output
  logic        valid5;
  in_beat_t    beat5;
  logic        clk5;

  // Input skid register, so that in_ready comes from a flop. Every stage moves
  // together when the output is free; stage 1 also fills while it is empty.
  assign in_ready = ~skid_valid & ~rst;
  assign accept = in_valid & in_ready;
  assign advance = ~valid5 | out_ready;
  assign load1 = advance | ~valid1;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (load1) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  ncm_clock_gate u_skid_gate (
    .clk     (clk),
    .en      ((accept & ~load1) | rst),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= in_beat;
  end

  // number beats within the frame, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      next_index <= '0;
    end else if (load1) begin
      valid1 <= skid_valid | accept;
      if (skid_valid | accept) begin
        if (skid_valid ? skid_beat.last : in_beat.last) begin
          next_index <= '0;
        end else if (next_index != 12'hFFF) begin
          next_index <= next_index + 12'd1;
        end
      end
    end
  end

  ncm_clock_gate u_gate1 (
    .clk     (clk),
    .en      ((load1 & (skid_valid | accept)) | rst),
    .test_en (test_en),
    .gclk    (clk1)
  );

  always_ff @(posedge clk1) begin
    beat1 <= skid_valid ? skid_beat : in_beat;
    index1 <= next_index;
    first1 <= (next_index == 12'd0);
    second1 <= (next_index == 12'd1);
    third1 <= (next_index == 12'd2);
  end

  // stage 1 bytes
  assign byte1 = beat1.data;
  assign depart1 = valid1 & advance;
  assign vlan_now = ({byte1[12], byte1[13]} == 16'h8100);

  // second-beat fields; the IPv4 header starts at byte 14, or 18 after a tag
  assign ip_start = field_vlan ? 5'd18 : 5'd14;
  assign version_ihl = field_vlan ? byte1[2] : field_version0;
  assign header_length = {version_ihl[3:0], 2'b00};
  assign total_length = field_vlan ? {byte1[4], byte1[5]} : {byte1[0], byte1[1]};
  assign fragment_high = field_vlan ? byte1[8][5:0] : byte1[4][5:0];
  assign fragment_low = field_vlan ? byte1[9] : byte1[5];
  assign protocol = field_vlan ? byte1[11] : byte1[7];
  assign header_end = 7'(ip_start) + 7'(header_length);
  assign l4_end = 17'(ip_start) + 17'(total_length);
  assign udp_word_position = header_end[6:1] + 6'd3;

  // UDP checksum word at its position
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      word_zero[word] = ({byte1[2*word], byte1[2*word+1]} == 16'h0000);
    end
  end

  assign udp_hit = ~first1 & ~second1 & (index1 == 12'(field_udp_row));

  // capture the fields as the first beats leave stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      field_vlan <= 1'b0;
      field_type0 <= 1'b0;
      field_type1 <= 1'b0;
      field_version0 <= '0;
      field_version_ok <= 1'b0;
      field_ihl_ok <= 1'b0;
      field_total_ok <= 1'b0;
      field_fragment <= 1'b0;
      field_tcp <= 1'b0;
      field_udp <= 1'b0;
      field_udp_zero <= 1'b0;
      field_protocol <= '0;
      field_header_row <= '0;
      field_l4_end <= '0;
      field_udp_row <= '0;
      field_udp_word <= '0;
      field_l4_length <= '0;
      field_header_fill <= '0;
      field_l4_fill <= '0;
    end else if (depart1) begin
      if (first1) begin
        field_vlan <= vlan_now;
        field_type0 <= ({byte1[12], byte1[13]} == 16'h0800);
        field_version0 <= byte1[14];
        field_udp_zero <= 1'b0;
      end
      if (second1) begin
        field_type1 <= ({byte1[0], byte1[1]} == 16'h0800);
        field_version_ok <= (version_ihl[7:4] == 4'd4);
        field_ihl_ok <= (version_ihl[3:0] >= 4'd5);
        field_total_ok <= (total_length >= 16'(header_length));
        field_fragment <= (fragment_high[5:0] != 6'd0) | (fragment_low != 8'd0);
        field_tcp <= (protocol == 8'd6);
        field_udp <= (protocol == 8'd17);
        field_protocol <= protocol;
        field_header_row <= header_end[6:4];
        field_l4_end <= l4_end;
        field_udp_row <= udp_word_position[5:3];
        field_udp_word <= udp_word_position[2:0];
        field_l4_length <= total_length - 16'(header_length);
        for (int lane = 0; lane < 16; lane++) begin
          field_header_fill[lane] <= (4'(lane) < header_end[3:0]);
          field_l4_fill[lane] <= (4'(lane) < l4_end[3:0]);
        end
      end
      if (udp_hit) begin
        field_udp_zero <= word_zero[field_udp_word];
      end
    end
  end

  // Lane masks. Beats 0 and 1 depend only on the tag; later beats compare
  // their row with the header and IPv4 ends taken from beat 1. The source and
  // destination addresses (pseudo-header) go into both sums.
  assign header_below = (index1 < 12'(field_header_row));
  assign header_at = (index1 == 12'(field_header_row));
  assign l4_below = ({1'b0, index1} < field_l4_end[16:4]);
  assign l4_at = ({1'b0, index1} == field_l4_end[16:4]);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_ok[lane] = (5'(lane) < beat1.bytes);
      if (first1) begin
        header_mask[lane] = (lane >= 14) & ~vlan_now;
        l4_mask[lane] = 1'b0;
      end else if (second1) begin
        header_mask[lane] = ~field_vlan | (lane >= 2);
        l4_mask[lane] = field_vlan ? (lane >= 14) : (lane >= 10);
      end else begin
        header_mask[lane] = header_below | (header_at & field_header_fill[lane]);
        l4_mask[lane] = ~header_mask[lane] & (l4_below | (l4_at & field_l4_fill[lane]));
        if (third1) begin
          l4_mask[lane] = l4_mask[lane] | (field_vlan ? (lane < 6) : (lane < 2));
        end
      end
      header_mask[lane] = header_mask[lane] & lane_ok[lane];
      l4_mask[lane] = l4_mask[lane] & lane_ok[lane];
    end
  end

  assign frame_length = {1'b0, index1, 4'b0000} + 17'(beat1.bytes);

  // stage 2 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else if (advance) begin
      valid2 <= valid1;
    end
  end

  ncm_clock_gate u_gate2 (
    .clk     (clk),
    .en      ((advance & valid1) | rst),
    .test_en (test_en),
    .gclk    (clk2)
  );

  always_ff @(posedge clk2) begin
    beat2 <= beat1;
    first2 <= first1;
    third2 <= third1;
    header_mask2 <= header_mask;
    l4_mask2 <= l4_mask;
    frame_length2 <= frame_length;
  end

  // masked words, the even byte high
  assign data2 = beat2.data;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      header_words[word] = {header_mask2[2*word] ? data2[16*word +: 8] : 8'h00,
                            header_mask2[2*word+1] ? data2[16*word+8 +: 8] : 8'h00};
      l4_words[word] = {l4_mask2[2*word] ? data2[16*word +: 8] : 8'h00,
                        l4_mask2[2*word+1] ? data2[16*word+8 +: 8] : 8'h00};
    end
  end

  assign header_pair = add8(header_words);
  assign l4_pair = add8(l4_words);

  // Frame checks, used on the last beat. The fields still belong to this
  // frame: every stage moves together, so the next frame's second beat leaves
  // stage 1 no earlier than this beat leaves stage 3.
  assign is_ipv4 = field_vlan ? (field_type1 & (frame_length2 >= 17'd18)) : (field_type0 & (frame_length2 >= 17'd14));
  assign header_bad = ~field_version_ok | ~field_ihl_ok | ~field_total_ok | (field_l4_end > frame_length2);
  assign l4_checked = ~field_fragment & (field_tcp | field_udp);
  assign udp_skip = field_udp & field_udp_zero & (field_l4_length >= 16'd8);

  // stage 3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else if (advance) begin
      valid3 <= valid2;
    end
  end

  ncm_clock_gate u_gate3 (
    .clk     (clk),
    .en      ((advance & valid2) | rst),
    .test_en (test_en),
    .gclk    (clk3)
  );

  always_ff @(posedge clk3) begin
    beat3 <= beat2;
    first3 <= first2;
    third3 <= third2;
    header_pair3 <= header_pair;
    l4_pair3 <= l4_pair;
    ipv4_3 <= is_ipv4;
    header_bad3 <= header_bad;
    l4_checked3 <= l4_checked;
    udp_skip3 <= udp_skip;
  end

  // Accumulate in carry-save form. The pseudo-header's protocol and L4
  // length enter with the third beat.
  assign header_base = first3 ? 32'd0 : header_acc;
  assign l4_base = first3 ? 32'd0 : l4_acc;
  assign pseudo_length = third3 ? field_l4_length : 16'd0;
  assign pseudo_protocol = third3 ? {8'h00, field_protocol} : 16'd0;
  assign header_partial = add3(header_base[15:0], header_base[31:16], header_pair3[15:0]);
  assign header_acc_next = add3(header_partial[15:0], header_partial[31:16], header_pair3[31:16]);
  assign pseudo_pair = add3(pseudo_length, pseudo_protocol, l4_pair3[31:16]);
  assign l4_partial = add3(l4_base[15:0], l4_base[31:16], l4_pair3[15:0]);
  assign l4_merged = add3(l4_partial[15:0], l4_partial[31:16], pseudo_pair[15:0]);
  assign l4_acc_next = add3(l4_merged[15:0], l4_merged[31:16], pseudo_pair[31:16]);

  always_ff @(posedge clk) begin
    if (rst) begin
      header_acc <= '0;
      l4_acc <= '0;
    end else if (advance & valid3) begin
      header_acc <= header_acc_next;
      l4_acc <= l4_acc_next;
    end
  end

  // stage 4 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
    end else if (advance) begin
      valid4 <= valid3;
    end
  end

  ncm_clock_gate u_gate4 (
    .clk     (clk),
    .en      ((advance & valid3) | rst),
    .test_en (test_en),
    .gclk    (clk4)
  );

  always_ff @(posedge clk4) begin
    beat4 <= beat3;
    ipv4_4 <= ipv4_3;
    header_bad4 <= header_bad3;
    l4_checked4 <= l4_checked3;
    udp_skip4 <= udp_skip3;
  end

  // verdict on the last beat, from the complete sums
  assign csum_bad = beat4.last & ipv4_4 &
                    (header_bad4 | ~sum_is_zero(header_acc[15:0], header_acc[31:16]) |
                     (l4_checked4 & ~udp_skip4 & ~sum_is_zero(l4_acc[15:0], l4_acc[31:16])));

  // stage 5, the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid5 <= 1'b0;
    end else if (advance) begin
      valid5 <= valid4;
    end
  end

  ncm_clock_gate u_gate5 (
    .clk     (clk),
    .en      ((advance & valid4) | rst),
    .test_en (test_en),
    .gclk    (clk5)
  );

  always_ff @(posedge clk5) begin
    beat5.data <= beat4.data;
    beat5.bytes <= beat4.bytes;
    beat5.last <= beat4.last;
    beat5.mac_err <= beat4.mac_err;
    beat5.aborted <= beat4.aborted;
    beat5.csum_bad <= csum_bad;
  end

  assign out_valid = valid5;
  assign out_beat = beat5;

endmodule
