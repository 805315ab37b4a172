// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam int EXTRA_CYCLES = 64;
  localparam int MAX_REPORTS = 5;

  // shift at 100 MHz in both domains, mac_clk offset from core_clk
  localparam real HALF_PERIOD = 5.0;
  localparam real MAC_OFFSET = 2.7;
  localparam real SAMPLE_DELAY = 1.0;

  logic         core_clk = 1'b0;
  logic         mac_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // chain table from the netlist trace
  int  chain_length [CHAINS];
  bit  chain_invert [CHAINS];
  bit  chain_mac [CHAINS];
  bit  chain_traced [CHAINS];
  bit  pattern [CHAINS][MAX_CYCLES];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  unknown [CHAINS];
  int  early [CHAINS];
  int  late [CHAINS];
  int  core_cycles = 0;
  int  mac_cycles = 0;
  bit  core_done = 1'b0;
  bit  mac_done = 1'b0;

  ncm_engine dut (
    .core_clk       (core_clk),
    .mac_clk        (mac_clk),
    .core_rst_n     (1'b1),
    .mac_rst_n      (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .usb_in_tdata   (),
    .usb_in_tkeep   (),
    .usb_in_tlast   (),
    .usb_in_tuser   (),
    .usb_in_tvalid  (),
    .usb_in_tready  (1'b0),
    .usb_out_tdata  (128'd0),
    .usb_out_tkeep  (16'd0),
    .usb_out_tlast  (1'b0),
    .usb_out_tuser  (1'b0),
    .usb_out_tvalid (1'b0),
    .usb_out_tready (),
    .mac_rx_tdata   (64'd0),
    .mac_rx_tkeep   (8'd0),
    .mac_rx_tlast   (1'b0),
    .mac_rx_tuser   (1'b0),
    .mac_rx_tvalid  (1'b0),
    .mac_rx_tready  (),
    .mac_tx_tdata   (),
    .mac_tx_tkeep   (),
    .mac_tx_tlast   (),
    .mac_tx_tuser   (),
    .mac_tx_tvalid  (),
    .mac_tx_tready  (1'b0)
  );

  // Read the chain table and fill each chain's pattern from its own xorshift generator
  function automatic int domain_cycles(input bit mac);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_traced[chain] && chain_mac[chain] == mac && 2 * chain_length[chain] + EXTRA_CYCLES > cycles) begin
        cycles = 2 * chain_length[chain] + EXTRA_CYCLES;
      end
    end
    return cycles;
  endfunction

  initial begin
    string table_file;
    int file;
    int index;
    int length;
    int invert;
    int mac;
    int seed;
    int count;
    int entries;
    bit [31:0] state;

    if (!$value$plusargs("table=%s", table_file)) begin
      $fatal(1, "SCAN_TB FAIL: no +table=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $fatal(1, "SCAN_TB FAIL: cannot open %s", table_file);
    end
    entries = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d\n", index, length, invert, mac);
      if (count == 4 && index >= 0 && index < CHAINS) begin
        chain_traced[index] = 1'b1;
        chain_length[index] = length;
        chain_invert[index] = invert[0];
        chain_mac[index] = mac[0];
        entries++;
      end else if (count != -1) begin
        $fatal(1, "SCAN_TB FAIL: unparsed line in %s", table_file);
      end
    end
    $fclose(file);
    $display("SCAN_TB read %0d chains from %s, seed %0d", entries, table_file, seed);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_traced[chain] && 2 * chain_length[chain] + EXTRA_CYCLES > MAX_CYCLES) begin
        $fatal(1, "SCAN_TB FAIL: chain %0d of %0d flops is longer than the testbench allows", chain, chain_length[chain]);
      end
      state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (chain * 32'hc2b2ae35);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end
    core_cycles = domain_cycles(1'b0);
    mac_cycles = domain_cycles(1'b1);
    $display("SCAN_TB shifting %0d core_clk cycles and %0d mac_clk cycles", core_cycles, mac_cycles);
  end

  // Compare one chain's output with the pattern that entered it chain_length cycles earlier.
  // All flops start unknown, so the output must be unknown just before that cycle.
  task automatic check_chain(input int chain, input int cycle);
    logic expected;
    logic actual;
    actual = scan_out[chain];
    if (cycle < chain_length[chain]) begin
      if (cycle == chain_length[chain] - 1 && !$isunknown(actual)) begin
        early[chain]++;
        $display("SCAN_TB chain %0d: output %b known at cycle %0d, before the chain length %0d", chain, actual, cycle, chain_length[chain]);
      end
      return;
    end
    expected = pattern[chain][cycle - chain_length[chain]] ^ chain_invert[chain];
    compared[chain]++;
    if ($isunknown(actual)) begin
      unknown[chain]++;
      if (cycle == chain_length[chain]) begin
        late[chain]++;
      end
      if (unknown[chain] <= MAX_REPORTS) begin
        $display("SCAN_TB chain %0d: output %b at cycle %0d after loading", chain, actual, cycle);
      end
    end else if (actual !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= MAX_REPORTS) begin
        $display("SCAN_TB chain %0d: output %b at cycle %0d, expected %b", chain, actual, cycle, expected);
      end
    end
  endtask

  // Drive each domain's scan inputs after its falling edge and sample the outputs a little later
  task automatic shift_domain(input bit mac, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_traced[chain] && chain_mac[chain] == mac) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    #(SAMPLE_DELAY);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_traced[chain] && chain_mac[chain] == mac) begin
        check_chain(chain, cycle);
      end
    end
  endtask

  initial begin
    #(HALF_PERIOD);
    forever #(HALF_PERIOD) core_clk = ~core_clk;
  end

  initial begin
    #(HALF_PERIOD + MAC_OFFSET);
    forever #(HALF_PERIOD) mac_clk = ~mac_clk;
  end

  initial begin
    #(HALF_PERIOD / 2);
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      shift_domain(1'b0, cycle);
      @(negedge core_clk);
    end
    core_done = 1'b1;
  end

  initial begin
    #(HALF_PERIOD / 2 + MAC_OFFSET);
    for (int cycle = 0; cycle < mac_cycles; cycle++) begin
      shift_domain(1'b1, cycle);
      @(negedge mac_clk);
    end
    mac_done = 1'b1;
  end

  // report one line per chain
  initial begin
    #(HALF_PERIOD);
    wait (core_done && mac_done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_traced[chain]) begin
        $display("SCAN_TB chain %0d compared %0d mismatches %0d unknown %0d early %0d late %0d",
                 chain, compared[chain], mismatches[chain], unknown[chain], early[chain], late[chain]);
      end
    end
    $display("SCAN_TB done");
    $finish;
  end

endmodule
