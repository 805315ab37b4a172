// NCM engine top

module ncm_engine
  import ncm_pkg::*;
#(
  parameter int DESC_DEPTH = 16
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         mac_clk,
  input  logic         core_rst_n,
  input  logic         mac_rst_n,

  // test
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // USB IN stream
  output logic [127:0] usb_in_tdata,
  output logic [15:0]  usb_in_tkeep,
  output logic         usb_in_tlast,
  output logic         usb_in_tuser,
  output logic         usb_in_tvalid,
  input  logic         usb_in_tready,

  // USB OUT stream
  input  logic [127:0] usb_out_tdata,
  input  logic [15:0]  usb_out_tkeep,
  input  logic         usb_out_tlast,
  input  logic         usb_out_tuser,
  input  logic         usb_out_tvalid,
  output logic         usb_out_tready,

  // MAC receive stream
  input  logic [63:0]  mac_rx_tdata,
  input  logic [7:0]   mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic         mac_rx_tuser,
  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,

  // MAC transmit stream
  output logic [63:0]  mac_tx_tdata,
  output logic [7:0]   mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic         mac_tx_tuser,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready
);

  // synchronize the resets
  logic core_rst;
  logic mac_rst;
  logic core_fifo_rst;
  logic mac_fifo_rst;
  logic any_rst_n;

  // Either port reset empties both FIFOs, so each side sees the AND of the two
  // active-low inputs through its own synchronizer.
  assign any_rst_n = core_rst_n & mac_rst_n;

  ncm_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  ncm_reset_sync u_mac_rst_sync (
    .clk         (mac_clk),
    .rst_n_async (mac_rst_n),
    .rst         (mac_rst)
  );

  ncm_reset_sync u_core_fifo_rst_sync (
    .clk         (core_clk),
    .rst_n_async (any_rst_n),
    .rst         (core_fifo_rst)
  );

  ncm_reset_sync u_mac_fifo_rst_sync (
    .clk         (mac_clk),
    .rst_n_async (any_rst_n),
    .rst         (mac_fifo_rst)
  );

  // assembly buffer ports
  logic [3:0]        asm_ce;
  logic [3:0]        asm_we;
  logic [3:0][7:0]   asm_addr;
  logic [3:0][127:0] asm_wdata;
  logic [3:0][127:0] asm_rdata;

  // parse buffer ports
  logic [3:0]        parse_ce;
  logic [3:0]        parse_we;
  logic [3:0][7:0]   parse_addr;
  logic [3:0][127:0] parse_wdata;
  logic [3:0][127:0] parse_rdata;

  // pointer table ports
  logic        in_ptr_ce;
  logic        in_ptr_we;
  logic [7:0]  in_ptr_addr;
  logic [63:0] in_ptr_wdata;
  logic [63:0] in_ptr_rdata;
  logic        out_ptr_ce;
  logic        out_ptr_we;
  logic [7:0]  out_ptr_addr;
  logic [63:0] out_ptr_wdata;
  logic [63:0] out_ptr_rdata;

  // FIFO memory ports
  logic        rx_ram_we;
  logic [5:0]  rx_ram_waddr;
  logic [63:0] rx_ram_wdata;
  logic        rx_ram_re;
  logic [5:0]  rx_ram_raddr;
  logic [63:0] rx_ram_rdata;
  logic        tx_ram_we;
  logic [5:0]  tx_ram_waddr;
  logic [63:0] tx_ram_wdata;
  logic        tx_ram_re;
  logic [5:0]  tx_ram_raddr;
  logic [63:0] tx_ram_rdata;

  // control
  ncm_settings_t settings;
  ncm_events_t   events;
  logic          cfg_valid;
  logic [127:0]  cfg_data;
  logic          cfg_busy;
  logic          flush_req;
  logic          resp_request;
  logic [7:0]    resp_tag;
  logic          resp_pending;
  logic          resp_start;
  logic [1:0]    resp_index;
  logic [127:0]  resp_data;

  // configuration registers
  ctl_regs u_ctl_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_data     (cfg_data),
    .cfg_busy     (cfg_busy),
    .settings     (settings),
    .flush_req    (flush_req),
    .resp_request (resp_request),
    .resp_tag     (resp_tag),
    .resp_pending (resp_pending)
  );

  // counters
  ncm_stats u_stats (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (scan_en),
    .events       (events),
    .settings     (settings),
    .resp_request (resp_request),
    .resp_tag     (resp_tag),
    .resp_pending (resp_pending),
    .resp_start   (resp_start),
    .resp_index   (resp_index),
    .resp_data    (resp_data)
  );

  // assembly and parse buffers
  ncm_sram_256x128 u_asm_bank0 (
    .clk     (core_clk),
    .test_en (scan_en),
    .ce      (asm_ce[0]),
    .we      (asm_we[0]),
    .addr    (asm_addr[0]),
    .wdata   (asm_wdata[0]),
    .rdata   (asm_rdata[0])
  );

  ncm_sram_256x128 u_asm_bank1 (
    .clk     (core_clk),
    .test_en (scan_en),
    .ce      (asm_ce[1]),
    .we      (asm_we[1]),
    .addr    (asm_addr[1]),
    .wdata   (asm_wdata[1]),
    .rdata   (asm_rdata[1])
  );

  ncm_sram_256x128 u_asm_bank2 (
    .clk     (core_clk),
    .test_en (scan_en),
    .ce      (asm_ce[2]),
    .we      (asm_we[2]),
    .addr    (asm_addr[2]),
    .wdata   (asm_wdata[2]),
    .rdata   (asm_rdata[2])
  );

  ncm_sram_256x128 u_asm_bank3 (
    .clk     (core_clk),
    .test_en (scan_en),
    .ce      (asm_ce[3]),
    .we      (asm_we[3]),
    .addr    (asm_addr[3]),
    .wdata   (asm_wdata[3]),
    .rdata   (asm_rdata[3])
  );

  ncm_sram_256x128 u_parse_bank0 (
    .clk     (core_clk),
    .test_en (scan_en),
    .ce      (parse_ce[0]),
    .we      (parse_we[0]),
    .addr    (parse_addr[0]),
    .wdata   (parse_wdata[0]),
    .rdata   (parse_rdata[0])
  );

  ncm_sram_256x128 u_parse_bank1 (
    .clk     (core_clk),
    .test_en (scan_en),
    .ce      (parse_ce[1]),
    .we      (parse_we[1]),
    .addr    (parse_addr[1]),
    .wdata   (parse_wdata[1]),
    .rdata   (parse_rdata[1])
  );

  ncm_sram_256x128 u_parse_bank2 (
    .clk     (core_clk),
    .test_en (scan_en),
    .ce      (parse_ce[2]),
    .we      (parse_we[2]),
    .addr    (parse_addr[2]),
    .wdata   (parse_wdata[2]),
    .rdata   (parse_rdata[2])
  );

  ncm_sram_256x128 u_parse_bank3 (
    .clk     (core_clk),
    .test_en (scan_en),
    .ce      (parse_ce[3]),
    .we      (parse_we[3]),
    .addr    (parse_addr[3]),
    .wdata   (parse_wdata[3]),
    .rdata   (parse_rdata[3])
  );

  // pointer tables
  ncm_sram_256x64 u_in_ptr (
    .clk     (core_clk),
    .test_en (scan_en),
    .ce      (in_ptr_ce),
    .we      (in_ptr_we),
    .addr    (in_ptr_addr),
    .wdata   (in_ptr_wdata),
    .rdata   (in_ptr_rdata)
  );

  ncm_sram_256x64 u_out_ptr (
    .clk     (core_clk),
    .test_en (scan_en),
    .ce      (out_ptr_ce),
    .we      (out_ptr_we),
    .addr    (out_ptr_addr),
    .wdata   (out_ptr_wdata),
    .rdata   (out_ptr_rdata)
  );

  // FIFO memories
  ncm_rf_64x64 u_rx_ram (
    .wclk    (mac_clk),
    .rclk    (core_clk),
    .test_en (scan_en),
    .we      (rx_ram_we),
    .waddr   (rx_ram_waddr),
    .wdata   (rx_ram_wdata),
    .re      (rx_ram_re),
    .raddr   (rx_ram_raddr),
    .rdata   (rx_ram_rdata)
  );

  ncm_rf_64x64 u_tx_ram (
    .wclk    (core_clk),
    .rclk    (mac_clk),
    .test_en (scan_en),
    .we      (tx_ram_we),
    .waddr   (tx_ram_waddr),
    .wdata   (tx_ram_wdata),
    .re      (tx_ram_re),
    .raddr   (tx_ram_raddr),
    .rdata   (tx_ram_rdata)
  );

  // MAC receive port
  logic        rx_word_valid;
  logic        rx_word_ready;
  logic [63:0] rx_word_data;
  logic [3:0]  rx_word_bytes;
  logic        rx_word_last;
  logic        rx_word_user;

  rx_port u_rx_port (
    .clk           (mac_clk),
    .rst           (mac_rst),
    .fifo_rst      (mac_fifo_rst),
    .test_en       (scan_en),
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tkeep  (mac_rx_tkeep),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tuser  (mac_rx_tuser),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tready (mac_rx_tready),
    .word_valid    (rx_word_valid),
    .word_ready    (rx_word_ready),
    .word_data     (rx_word_data),
    .word_bytes    (rx_word_bytes),
    .word_last     (rx_word_last),
    .word_user     (rx_word_user)
  );

  // RX FIFO
  logic        in_word_valid;
  logic        in_word_ready;
  logic [63:0] in_word_data;
  logic [3:0]  in_word_bytes;
  logic        in_word_last;
  logic        in_word_user;

  rx_fifo u_rx_fifo (
    .mac_clk        (mac_clk),
    .mac_fifo_rst   (mac_fifo_rst),
    .core_clk       (core_clk),
    .core_fifo_rst  (core_fifo_rst),
    .test_en        (scan_en),
    .mac_word_valid (rx_word_valid),
    .mac_word_ready (rx_word_ready),
    .mac_word_data  (rx_word_data),
    .mac_word_bytes (rx_word_bytes),
    .mac_word_last  (rx_word_last),
    .mac_word_user  (rx_word_user),
    .word_valid     (in_word_valid),
    .word_ready     (in_word_ready),
    .word_data      (in_word_data),
    .word_bytes     (in_word_bytes),
    .word_last      (in_word_last),
    .word_user      (in_word_user),
    .ram_we         (rx_ram_we),
    .ram_waddr      (rx_ram_waddr),
    .ram_wdata      (rx_ram_wdata),
    .ram_re         (rx_ram_re),
    .ram_raddr      (rx_ram_raddr),
    .ram_rdata      (rx_ram_rdata)
  );

  // widen to beats
  logic     wide_valid;
  logic     wide_ready;
  in_beat_t wide_beat;

  in_widen u_in_widen (
    .clk             (core_clk),
    .rst             (core_rst),
    .flush           (core_fifo_rst),
    .test_en         (scan_en),
    .word_valid      (in_word_valid),
    .word_ready      (in_word_ready),
    .word_data       (in_word_data),
    .word_bytes      (in_word_bytes),
    .word_last       (in_word_last),
    .word_user       (in_word_user),
    .beat_valid      (wide_valid),
    .beat_ready      (wide_ready),
    .beat            (wide_beat),
    .event_rx_frames (events.rx_frames)
  );

  // checksum verdict of each IPv4 frame
  logic     checked_valid;
  logic     checked_ready;
  in_beat_t checked_beat;

  in_check u_in_check (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_en   (scan_en),
    .in_valid  (wide_valid),
    .in_ready  (wide_ready),
    .in_beat   (wide_beat),
    .out_valid (checked_valid),
    .out_ready (checked_ready),
    .out_beat  (checked_beat)
  );

  // block builder and crossbar
  logic         xbar_beat_valid;
  logic         xbar_beat_first;
  logic [127:0] xbar_beat_data;
  logic [4:0]   xbar_beat_bytes;
  logic [3:0]   xbar_beat_rotate;
  logic         xbar_cmd_flush;
  logic         xbar_cmd_rewind;
  logic         xbar_cmd_half;
  logic [8:0]   xbar_cmd_row;
  logic         xbar_row_valid;
  logic         xbar_row_half;
  logic [8:0]   xbar_row_index;
  logic [127:0] xbar_row_data;
  logic         drain_block_valid;
  logic         drain_block_half;
  logic [13:0]  drain_block_length;
  logic         drain_block_done;
  logic         drain_read_valid;
  logic         drain_read_half;
  logic [8:0]   drain_read_row;

  in_block #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_in_block (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .test_en              (scan_en),
    .settings             (settings),
    .flush_req            (flush_req),
    .beat_valid           (checked_valid),
    .beat_ready           (checked_ready),
    .beat                 (checked_beat),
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
    .ptr_ce               (in_ptr_ce),
    .ptr_we               (in_ptr_we),
    .ptr_addr             (in_ptr_addr),
    .ptr_wdata            (in_ptr_wdata),
    .ptr_rdata            (in_ptr_rdata),
    .event_in_datagrams   (events.in_datagrams),
    .event_in_drop_mac    (events.in_drop_mac),
    .event_in_csum_errors (events.in_csum_errors),
    .event_in_drop_length (events.in_drop_length),
    .event_in_drop_reset  (events.in_drop_reset)
  );

  in_xbar u_in_xbar (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_en     (scan_en),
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

  // drain to USB
  in_drain u_in_drain (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en         (scan_en),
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
    .event_in_blocks (events.in_blocks)
  );

  // land OUT packets
  logic         land_write_valid;
  logic [1:0]   land_write_bank;
  logic [7:0]   land_write_addr;
  logic [127:0] land_write_data;
  logic         land_block_valid;
  logic         land_block_ready;
  logic         land_block_half;
  logic         land_block_ntb32;
  logic         land_block_fill;
  logic [13:0]  land_block_length;
  logic [15:0]  land_block_ndp_index;
  logic         release_valid;
  logic         release_half;
  logic         release_bad;

  out_land u_out_land (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .test_en              (scan_en),
    .settings             (settings),
    .usb_out_tdata        (usb_out_tdata),
    .usb_out_tkeep        (usb_out_tkeep),
    .usb_out_tlast        (usb_out_tlast),
    .usb_out_tuser        (usb_out_tuser),
    .usb_out_tvalid       (usb_out_tvalid),
    .usb_out_tready       (usb_out_tready),
    .cfg_valid            (cfg_valid),
    .cfg_data             (cfg_data),
    .cfg_busy             (cfg_busy),
    .write_valid          (land_write_valid),
    .write_bank           (land_write_bank),
    .write_addr           (land_write_addr),
    .write_data           (land_write_data),
    .block_valid          (land_block_valid),
    .block_ready          (land_block_ready),
    .block_half           (land_block_half),
    .block_ntb32          (land_block_ntb32),
    .block_fill           (land_block_fill),
    .block_length         (land_block_length),
    .block_ndp_index      (land_block_ndp_index),
    .release_valid        (release_valid),
    .release_half         (release_half),
    .release_bad          (release_bad),
    .event_out_blocks     (events.out_blocks),
    .event_out_bad_blocks (events.out_bad_blocks),
    .event_config_packets (events.config_packets)
  );

  // walk the NDP chain
  logic        ndp_read_valid;
  logic [1:0]  ndp_read_bank;
  logic [7:0]  ndp_read_addr;
  logic        ndp_read_grant;
  logic        dgram_valid;
  logic        dgram_ready;
  logic        dgram_half;
  logic [12:0] dgram_index;
  logic [10:0] dgram_length;
  logic        dgram_fill;
  logic        dgram_release;
  logic        dgram_bad;
  logic        entry_drop;

  out_walker u_out_walker (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en         (scan_en),
    .block_valid     (land_block_valid),
    .block_ready     (land_block_ready),
    .block_half      (land_block_half),
    .block_ntb32     (land_block_ntb32),
    .block_fill      (land_block_fill),
    .block_length    (land_block_length),
    .block_ndp_index (land_block_ndp_index),
    .ndp_read_valid  (ndp_read_valid),
    .ndp_read_bank   (ndp_read_bank),
    .ndp_read_addr   (ndp_read_addr),
    .ndp_read_grant  (ndp_read_grant),
    .parse_rdata     (parse_rdata),
    .ptr_ce          (out_ptr_ce),
    .ptr_we          (out_ptr_we),
    .ptr_addr        (out_ptr_addr),
    .ptr_wdata       (out_ptr_wdata),
    .ptr_rdata       (out_ptr_rdata),
    .dgram_valid     (dgram_valid),
    .dgram_ready     (dgram_ready),
    .dgram_half      (dgram_half),
    .dgram_index     (dgram_index),
    .dgram_length    (dgram_length),
    .dgram_fill      (dgram_fill),
    .dgram_release   (dgram_release),
    .dgram_bad       (dgram_bad),
    .event_out_drop  (entry_drop)
  );

  // read datagrams, with the checksum fill inside
  logic         out_beat_valid;
  logic         out_beat_ready;
  logic [127:0] out_beat_data;
  logic [4:0]   out_beat_bytes;
  logic         out_beat_last;

  out_reader #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_out_reader (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .dgram_valid    (dgram_valid),
    .dgram_ready    (dgram_ready),
    .dgram_half     (dgram_half),
    .dgram_index    (dgram_index),
    .dgram_length   (dgram_length),
    .dgram_fill     (dgram_fill),
    .dgram_release  (dgram_release),
    .dgram_bad      (dgram_bad),
    .write_valid    (land_write_valid),
    .write_bank     (land_write_bank),
    .write_addr     (land_write_addr),
    .write_data     (land_write_data),
    .ndp_read_valid (ndp_read_valid),
    .ndp_read_bank  (ndp_read_bank),
    .ndp_read_addr  (ndp_read_addr),
    .ndp_read_grant (ndp_read_grant),
    .parse_ce       (parse_ce),
    .parse_we       (parse_we),
    .parse_addr     (parse_addr),
    .parse_wdata    (parse_wdata),
    .parse_rdata    (parse_rdata),
    .release_valid  (release_valid),
    .release_half   (release_half),
    .release_bad    (release_bad),
    .beat_valid     (out_beat_valid),
    .beat_ready     (out_beat_ready),
    .beat_data      (out_beat_data),
    .beat_bytes     (out_beat_bytes),
    .beat_last      (out_beat_last)
  );

  // narrow to words
  logic        out_word_valid;
  logic        out_word_ready;
  logic [63:0] out_word_data;
  logic [3:0]  out_word_bytes;
  logic        out_word_last;
  logic        out_word_abort;

  out_narrow u_out_narrow (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .test_en             (scan_en),
    .flush               (core_fifo_rst),
    .beat_valid          (out_beat_valid),
    .beat_ready          (out_beat_ready),
    .beat_data           (out_beat_data),
    .beat_bytes          (out_beat_bytes),
    .beat_last           (out_beat_last),
    .word_valid          (out_word_valid),
    .word_ready          (out_word_ready),
    .word_data           (out_word_data),
    .word_bytes          (out_word_bytes),
    .word_last           (out_word_last),
    .word_abort          (out_word_abort),
    .entry_drop          (entry_drop),
    .event_out_datagrams (events.out_datagrams),
    .event_out_drop      (events.out_drop)
  );

  // TX FIFO
  logic        tx_word_valid;
  logic        tx_word_ready;
  logic [63:0] tx_word_data;
  logic [3:0]  tx_word_bytes;
  logic        tx_word_last;
  logic        tx_word_abort;

  tx_fifo u_tx_fifo (
    .core_clk       (core_clk),
    .core_fifo_rst  (core_fifo_rst),
    .mac_clk        (mac_clk),
    .mac_fifo_rst   (mac_fifo_rst),
    .test_en        (scan_en),
    .word_valid     (out_word_valid),
    .word_ready     (out_word_ready),
    .word_data      (out_word_data),
    .word_bytes     (out_word_bytes),
    .word_last      (out_word_last),
    .word_abort     (out_word_abort),
    .mac_word_valid (tx_word_valid),
    .mac_word_ready (tx_word_ready),
    .mac_word_data  (tx_word_data),
    .mac_word_bytes (tx_word_bytes),
    .mac_word_last  (tx_word_last),
    .mac_word_abort (tx_word_abort),
    .ram_we         (tx_ram_we),
    .ram_waddr      (tx_ram_waddr),
    .ram_wdata      (tx_ram_wdata),
    .ram_re         (tx_ram_re),
    .ram_raddr      (tx_ram_raddr),
    .ram_rdata      (tx_ram_rdata)
  );

  // MAC transmit port
  tx_port u_tx_port (
    .clk           (mac_clk),
    .rst           (mac_rst),
    .fifo_rst      (mac_fifo_rst),
    .test_en       (scan_en),
    .word_valid    (tx_word_valid),
    .word_ready    (tx_word_ready),
    .word_data     (tx_word_data),
    .word_bytes    (tx_word_bytes),
    .word_last     (tx_word_last),
    .word_abort    (tx_word_abort),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tuser  (mac_tx_tuser),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready)
  );

  // Drive the scan outputs low until the chains are stitched.
  assign scan_out = '0;

endmodule
