// OUT NDP walker

module out_walker (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  // landed block
  input  logic              block_valid,
  output logic              block_ready,
  input  logic              block_half,
  input  logic              block_ntb32,
  input  logic              block_fill,
  input  logic [13:0]       block_length,
  input  logic [15:0]       block_ndp_index,

  // NDP row reads
  output logic              ndp_read_valid,
  output logic [1:0]        ndp_read_bank,
  output logic [7:0]        ndp_read_addr,
  input  logic              ndp_read_grant,
  input  logic [3:0][127:0] parse_rdata,

  // OUT pointer table
  output logic              ptr_ce,
  output logic              ptr_we,
  output logic [7:0]        ptr_addr,
  output logic [63:0]       ptr_wdata,
  // Bits above the descriptor are written as 0 and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       ptr_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // datagram descriptors
  output logic              dgram_valid,
  input  logic              dgram_ready,
  output logic              dgram_half,
  output logic [12:0]       dgram_index,
  output logic [10:0]       dgram_length,
  output logic              dgram_fill,
  output logic              dgram_release,
  output logic              dgram_bad,

  // events
  output logic              event_out_drop
);

  localparam int WRITE_DEPTH = 8;
  localparam int OUT_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    CHECK_NDP,
    HEAD,
    HEAD_SUM,
    HEAD_CHECK,
    ENTRIES,
    FINISH
  } walk_state_t;

  walk_state_t state;

  // block registers
  logic        half;
  logic        ntb32;
  logic        fill;
  logic [13:0] block_bytes;
  logic [15:0] ndp_index;
  logic [16:0] visited;
  logic [13:0] cursor;
  logic [15:0] remaining;
  logic [15:0] next_index;
  logic        walk_bad;

  logic [4:0]  header_size;
  logic [3:0]  entry_size;
  logic [4:0]  block_header_length;

  assign header_size = ntb32 ? 5'd16 : 5'd8;
  assign entry_size = ntb32 ? 4'd8 : 4'd4;
  assign block_header_length = ntb32 ? 5'd16 : 5'd12;

  // row window
  logic [1:0]       slot_valid;
  logic [1:0][8:0]  slot_row;
  logic [1:0]       slot_pending;
  logic [1:0][8:0]  pending_row;
  logic [127:0]     slot_data [2];
  logic [8:0]       cursor_row;
  logic [8:0]       next_row;
  logic [1:0]       slot_hit;
  logic             last_row;
  logic             have_cursor_row;
  logic             have_next_row;
  logic             walking;

  // Slot p holds rows of parity p. slot_hit[p] is a register kept equal to
  // "slot p holds the cursor row, or the row after it", whichever has parity
  // p, and last_row one kept equal to "the cursor row is the last of the
  // half", so the NDP read request starts from flops.
  assign cursor_row = cursor[12:4];
  assign next_row = cursor_row + 9'd1;
  assign have_cursor_row = slot_hit[cursor_row[0]];
  assign have_next_row = slot_hit[next_row[0]];
  assign walking = (state == HEAD) | (state == ENTRIES) | (state == CHECK_NDP) | (state == HEAD_SUM) | (state == HEAD_CHECK);

  // request the cursor row first, then the row after it
  logic       fetch_cursor;
  logic       fetch_next;
  logic [8:0] fetch_row;

  assign fetch_cursor = ~slot_hit[cursor_row[0]] & ~slot_pending[cursor_row[0]];
  assign fetch_next = ~slot_hit[next_row[0]] & ~slot_pending[next_row[0]] & ~last_row;
  assign fetch_row = fetch_cursor ? cursor_row : next_row;
  assign ndp_read_valid = walking & (fetch_cursor | fetch_next);
  assign ndp_read_bank = {half, fetch_row[0]};
  assign ndp_read_addr = fetch_row[8:1];

  // read return pipeline
  logic       return1_valid;
  logic       return1_slot;
  logic       return1_half;
  logic       return2_valid;
  logic       return2_slot;
  logic       return2_half;
  logic       fetch_issue;

  assign fetch_issue = ndp_read_valid & ndp_read_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
      return1_slot <= 1'b0;
      return2_slot <= 1'b0;
      return1_half <= 1'b0;
      return2_half <= 1'b0;
    end else begin
      return1_valid <= fetch_issue;
      return1_slot <= fetch_row[0];
      return1_half <= half;
      return2_valid <= return1_valid;
      return2_slot <= return1_slot;
      return2_half <= return1_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
      slot_pending <= 2'b00;
      slot_row <= '0;
      pending_row <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (state == IDLE) begin
          slot_valid[p] <= 1'b0;
        end else if (return2_valid & (return2_slot == p[0])) begin
          slot_valid[p] <= 1'b1;
          slot_row[p] <= pending_row[p];
        end
        if (fetch_issue & (fetch_row[0] == p[0])) begin
          slot_pending[p] <= 1'b1;
          pending_row[p] <= fetch_row;
        end else if (return2_valid & (return2_slot == p[0])) begin
          slot_pending[p] <= 1'b0;
        end
      end
    end
  end

  // window data, one gate per slot
  for (genvar p = 0; p < 2; p++) begin : g_slot
    logic slot_load;
    logic slot_clk;

    assign slot_load = return2_valid & (return2_slot == p[0]);

    ncm_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_load | rst),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    logic [127:0] data;

    always_ff @(posedge slot_clk) begin
      data <= parse_rdata[{return2_half, p[0]}];
    end

    assign slot_data[p] = data;
  end

  // window words at the cursor
  logic [255:0]     window;
  logic [2:0][31:0] item;
  logic             item_spans;
  logic             item_ready;

  assign window = cursor_row[0] ? {slot_data[0], slot_data[1]} : {slot_data[1], slot_data[0]};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      item[i] = window[32 * (int'(cursor[3:2]) + i) +: 32];
    end
  end

  // zero flags of each word, selected by the cursor like the words
  logic [1:0][3:0] word_zero;
  logic [1:0][3:0] half_zero;
  logic [7:0]      window_word_zero;
  logic [7:0]      window_half_zero;

  for (genvar p = 0; p < 2; p++) begin : g_zero
    for (genvar k = 0; k < 4; k++) begin : g_word
      assign word_zero[p][k] = slot_data[p][32 * k +: 32] == 32'd0;
      assign half_zero[p][k] = (slot_data[p][32 * k +: 16] == 16'd0) | (slot_data[p][32 * k + 16 +: 16] == 16'd0);
    end
  end

  assign window_word_zero = cursor_row[0] ? {word_zero[0], word_zero[1]} : {word_zero[1], word_zero[0]};
  assign window_half_zero = cursor_row[0] ? {half_zero[0], half_zero[1]} : {half_zero[1], half_zero[0]};

  assign item_spans = (state == HEAD) ? (ntb32 ? (cursor[3:2] != 2'd0) : (cursor[3:2] == 2'd3)) : (ntb32 & (cursor[3:2] == 2'd3));
  assign item_ready = have_cursor_row & (~item_spans | have_next_row);

  // NDP header fields
  logic        head_signature_ok;
  logic [15:0] head_length;
  logic [15:0] head_next;
  logic [16:0] head_end;
  logic [16:0] head_visited;
  logic        head_length_ok;

  // entry fields
  logic        entry_zero;
  logic [15:0] entry_index;
  logic [15:0] entry_length;

  always_comb begin
    if (ntb32) begin
      entry_zero = window_word_zero[{1'b0, cursor[3:2]}] | window_word_zero[{1'b0, cursor[3:2]} + 3'd1];
      entry_index = (item[0][31:16] != 16'd0) ? 16'hFFFF : item[0][15:0];
      entry_length = (item[1][31:16] != 16'd0) ? 16'hFFFF : item[1][15:0];
    end else begin
      entry_zero = window_half_zero[{1'b0, cursor[3:2]}];
      entry_index = item[0][15:0];
      entry_length = item[0][31:16];
    end
  end

  // entry pipeline credit
  logic [3:0] write_count;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       entry_credit;

  assign entry_credit = ({1'b0, write_count} + {4'd0, stage1_valid} + {4'd0, stage2_valid}) < 5'(WRITE_DEPTH);

  // walk control
  logic       ndp_ok;
  logic       entries_left;
  logic       entry_take;
  logic       entries_done;
  logic       token_push;
  logic [16:0] ndp_reach;

  assign ndp_reach = {1'b0, ndp_index} + {12'd0, header_size};
  assign ndp_ok = (ndp_index[1:0] == 2'b00) & (ndp_index >= {11'd0, block_header_length}) & (ndp_reach <= {3'd0, block_bytes});
  assign entries_left = remaining >= {12'd0, entry_size};
  assign entry_take = (state == ENTRIES) & entries_left & item_ready & entry_credit & ~entry_zero;
  assign entries_done = (state == ENTRIES) & (~entries_left | (item_ready & entry_zero));
  assign token_push = (state == FINISH) & entry_credit;
  assign block_ready = (state == IDLE) & (slot_pending == 2'b00);

  logic head_ok;

  assign head_ok = head_signature_ok & head_length_ok & (head_end <= {3'd0, block_bytes}) & (head_visited <= {3'd0, block_bytes});

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      half <= 1'b0;
      ntb32 <= 1'b0;
      fill <= 1'b0;
      block_bytes <= 14'd0;
      ndp_index <= 16'd0;
      visited <= 17'd0;
      cursor <= 14'd0;
      remaining <= 16'd0;
      next_index <= 16'd0;
      walk_bad <= 1'b0;
      head_signature_ok <= 1'b0;
      head_length <= 16'd0;
      head_next <= 16'd0;
      head_end <= 17'd0;
      head_visited <= 17'd0;
      head_length_ok <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (block_valid & block_ready) begin
            half <= block_half;
            ntb32 <= block_ntb32;
            fill <= block_fill;
            block_bytes <= block_length;
            ndp_index <= block_ndp_index;
            cursor <= block_ndp_index[13:0];
            visited <= 17'd0;
            walk_bad <= 1'b0;
            state <= CHECK_NDP;
          end
        end

        CHECK_NDP: begin
          if (ndp_ok) begin
            state <= HEAD;
          end else begin
            walk_bad <= 1'b1;
            state <= FINISH;
          end
        end

        HEAD: begin
          if (item_ready) begin
            head_signature_ok <= ntb32 ? (item[0] == 32'h306D636E) : (item[0] == 32'h304D434E);
            head_length <= item[1][15:0];
            if (ntb32) begin
              head_next <= (item[2][31:16] != 16'd0) ? 16'hFFFF : item[2][15:0];
            end else begin
              head_next <= item[1][31:16];
            end
            state <= HEAD_SUM;
          end
        end

        HEAD_SUM: begin
          head_end <= {3'd0, cursor} + {1'b0, head_length};
          head_visited <= visited + {1'b0, head_length};
          if (ntb32) begin
            head_length_ok <= (head_length >= 16'd32) & (head_length[2:0] == 3'd0);
          end else begin
            head_length_ok <= (head_length >= 16'd16) & (head_length[1:0] == 2'd0);
          end
          state <= HEAD_CHECK;
        end

        HEAD_CHECK: begin
          if (head_ok) begin
            visited <= head_visited;
            cursor <= cursor + {9'd0, header_size};
            remaining <= head_length - {11'd0, header_size};
            next_index <= head_next;
            state <= ENTRIES;
          end else begin
            walk_bad <= 1'b1;
            state <= FINISH;
          end
        end

        ENTRIES: begin
          if (entries_done) begin
            if (next_index == 16'd0) begin
              state <= FINISH;
            end else begin
              ndp_index <= next_index;
              cursor <= next_index[13:0];
              state <= CHECK_NDP;
            end
          end else if (entry_take) begin
            cursor <= cursor + {10'd0, entry_size};
            remaining <= remaining - {12'd0, entry_size};
          end
        end

        FINISH: begin
          if (token_push) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The next cursor row is the cursor row, the row after it when a step
  // crosses a row, or the row of the next NDP.
  logic cursor_step;
  logic cursor_jump;

  assign cursor_step = (entry_take & (ntb32 ? cursor[3] : (cursor[3:2] == 2'd3)))
                     | ((state == HEAD_CHECK) & head_ok & (ntb32 | cursor[3]));
  assign cursor_jump = entries_done & (next_index != 16'd0);

  // slot hits for the next cursor and slot rows
  for (genvar p = 0; p < 2; p++) begin : g_hit
    logic       slot_load;
    logic [7:0] slot_addr_next;
    logic [7:0] hold_addr;
    logic [7:0] step_addr;
    logic [7:0] jump_addr;

    assign slot_load = return2_valid & (return2_slot == p[0]);
    assign slot_addr_next = slot_load ? pending_row[p][8:1] : slot_row[p][8:1];

    // row address this slot must hold for each next cursor row
    assign hold_addr = cursor[12:5] + {7'd0, cursor[4] & ~p[0]};
    assign step_addr = cursor[12:5] + {7'd0, cursor[4] | ~p[0]};
    assign jump_addr = next_index[12:5] + {7'd0, next_index[4] & ~p[0]};

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_hit[p] <= 1'b0;
      end else if (state == IDLE) begin
        slot_hit[p] <= 1'b0;
      end else if (cursor_jump) begin
        slot_hit[p] <= (slot_load | slot_valid[p]) & (slot_addr_next == jump_addr);
      end else if (cursor_step) begin
        slot_hit[p] <= (slot_load | slot_valid[p]) & (slot_addr_next == step_addr);
      end else begin
        slot_hit[p] <= (slot_load | slot_valid[p]) & (slot_addr_next == hold_addr);
      end
    end
  end

  // last row for the next cursor row
  always_ff @(posedge clk) begin
    if (rst) begin
      last_row <= 1'b0;
    end else if ((state == IDLE) & block_valid & block_ready) begin
      last_row <= block_ndp_index[12:4] == 9'h1FF;
    end else if (cursor_jump) begin
      last_row <= next_index[12:4] == 9'h1FF;
    end else if (cursor_step) begin
      last_row <= cursor_row == 9'h1FE;
    end else begin
      last_row <= cursor_row == 9'h1FF;
    end
  end

  // row flags equal the compares they stand for
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (last_row == (cursor_row == 9'h1FF));
      assert (have_cursor_row == (slot_valid[cursor_row[0]] & (slot_row[cursor_row[0]] == cursor_row)));
      assert (have_next_row == (slot_valid[next_row[0]] & (slot_row[next_row[0]] == next_row)));
    end
  end

  // entry stage 1: fields
  logic        stage1_token;
  logic        stage1_bad;
  logic [15:0] stage1_index;
  logic [15:0] stage1_length;
  logic        stage1_half;
  logic        stage1_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_token <= 1'b0;
      stage1_bad <= 1'b0;
      stage1_index <= 16'd0;
      stage1_length <= 16'd0;
      stage1_half <= 1'b0;
      stage1_fill <= 1'b0;
    end else begin
      stage1_valid <= entry_take | token_push;
      stage1_token <= token_push;
      stage1_bad <= walk_bad;
      stage1_index <= entry_index;
      stage1_length <= entry_length;
      stage1_half <= half;
      stage1_fill <= fill;
    end
  end

  // entry stage 2: sums and ranges
  logic        stage2_token;
  logic        stage2_bad;
  logic [12:0] stage2_index;
  logic [10:0] stage2_length;
  logic        stage2_end_ok;
  logic        stage2_range_ok;
  logic        stage2_half;
  logic        stage2_fill;
  logic        stage2_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_token <= 1'b0;
      stage2_bad <= 1'b0;
      stage2_index <= 13'd0;
      stage2_length <= 11'd0;
      stage2_end_ok <= 1'b0;
      stage2_range_ok <= 1'b0;
      stage2_half <= 1'b0;
      stage2_fill <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_token <= stage1_token;
      stage2_bad <= stage1_bad;
      stage2_index <= stage1_index[12:0];
      stage2_length <= stage1_length[10:0];
      stage2_end_ok <= ({1'b0, stage1_index} + {1'b0, stage1_length}) <= {3'd0, block_bytes};
      stage2_range_ok <= (stage1_length >= 16'd14) & (stage1_length <= 16'd1518) & (stage1_index >= {11'd0, block_header_length});
      stage2_half <= stage1_half;
      stage2_fill <= stage1_fill;
    end
  end

  assign stage2_ok = stage2_range_ok & stage2_end_ok;

  // entry check outcome
  logic        write_push;
  logic [27:0] write_entry;

  assign write_push = stage2_valid & (stage2_token | stage2_ok);
  assign write_entry = {stage2_bad, stage2_token, stage2_fill, stage2_half, stage2_length, stage2_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_out_drop <= 1'b0;
    end else begin
      event_out_drop <= stage2_valid & ~stage2_token & ~stage2_ok;
    end
  end

  // queue toward the pointer table
  logic [27:0] write_queue [WRITE_DEPTH];
  logic [2:0]  write_head;
  logic [2:0]  write_tail;
  logic        write_pop;

  always_ff @(posedge clk) begin
    if (write_push) begin
      write_queue[write_tail] <= write_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_head <= 3'd0;
      write_tail <= 3'd0;
      write_count <= 4'd0;
    end else begin
      if (write_push) begin
        write_tail <= write_tail + 3'd1;
      end
      if (write_pop) begin
        write_head <= write_head + 3'd1;
      end
      write_count <= write_count + {3'd0, write_push} - {3'd0, write_pop};
    end
  end

  // pointer table ring
  logic [7:0] ring_write;
  logic [7:0] ring_read;
  logic [8:0] ring_count;
  logic       read1_valid;
  logic       read2_valid;
  logic [2:0] out_count;
  logic       can_write;
  logic       can_read;
  logic       prefer_read;
  logic       do_write;
  logic       do_read;
  logic       out_pop;

  assign can_write = (write_count != 4'd0) & ~ring_count[8];
  assign can_read = (ring_count != 9'd0) & (({1'b0, out_count} + {3'd0, read1_valid} + {3'd0, read2_valid}) < 4'(OUT_DEPTH));
  assign do_write = can_write & (~can_read | ~prefer_read);
  assign do_read = can_read & (~can_write | prefer_read);
  assign write_pop = do_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_write <= 8'd0;
      ring_read <= 8'd0;
      ring_count <= 9'd0;
      prefer_read <= 1'b0;
      ptr_ce <= 1'b0;
      ptr_we <= 1'b0;
      ptr_addr <= 8'd0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      if (do_write) begin
        ring_write <= ring_write + 8'd1;
      end
      if (do_read) begin
        ring_read <= ring_read + 8'd1;
      end
      ring_count <= ring_count + {8'd0, do_write} - {8'd0, do_read};
      if (can_write & can_read) begin
        prefer_read <= ~prefer_read;
      end
      ptr_ce <= do_write | do_read;
      ptr_we <= do_write;
      ptr_addr <= do_write ? ring_write : ring_read;
      read1_valid <= do_read;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (do_write) begin
      ptr_wdata <= {36'd0, write_queue[write_head]};
    end
  end

  // descriptors read back
  logic [27:0] out_queue [OUT_DEPTH];
  logic [1:0]  out_head;
  logic [1:0]  out_tail;
  logic [27:0] out_entry;

  always_ff @(posedge clk) begin
    if (read2_valid) begin
      out_queue[out_tail] <= ptr_rdata[27:0];
    end
  end

  assign out_pop = dgram_valid & dgram_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_head <= 2'd0;
      out_tail <= 2'd0;
      out_count <= 3'd0;
    end else begin
      if (read2_valid) begin
        out_tail <= out_tail + 2'd1;
      end
      if (out_pop) begin
        out_head <= out_head + 2'd1;
      end
      out_count <= out_count + {2'd0, read2_valid} - {2'd0, out_pop};
    end
  end

  assign out_entry = out_queue[out_head];
  assign dgram_valid = out_count != 3'd0;
  assign dgram_index = out_entry[12:0];
  assign dgram_length = out_entry[23:13];
  assign dgram_half = out_entry[24];
  assign dgram_fill = out_entry[25];
  assign dgram_release = out_entry[26];
  assign dgram_bad = out_entry[27];

endmodule
