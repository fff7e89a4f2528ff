`timescale 1ns/1ps

module scan_shift_tb;

  // SHIFT MODE
  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;               // scan_in[8]/scan_out[8] shift on ring_clk, the rest on core_clk
  localparam real SHIFT_PERIOD_NS = 40.0;      // both clocks at 25 MHz
  localparam real RING_PHASE_NS = 13.0;
  localparam real DRIVE_DELAY_NS = 10.0;       // scan_in changes and scan_out is sampled this long after a rising edge
  localparam int MAX_REPORTS = 20;
  localparam logic [31:0] BROKEN = 32'hFFFF_FFFF;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        sb_valid;
  logic [14:0] sb_data;
  logic        sb_first;
  logic        sb_last;
  logic        edpcch_valid;
  logic [11:0] edpcch_data;
  logic        cs_out_valid;
  logic [95:0] cs_out_data;

  nene_edch dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (1'b0),
    .smp_data       (32'd0),
    .smp_tti_start  (1'b0),
    .smp_tti_num    (6'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .sb_valid       (sb_valid),
    .sb_data        (sb_data),
    .sb_first       (sb_first),
    .sb_last        (sb_last),
    .sb_ready       (1'b1),
    .edpcch_valid   (edpcch_valid),
    .edpcch_data    (edpcch_data),
    .cs_in_valid    (1'b0),
    .cs_in_data     (96'd0),
    .cs_out_valid   (cs_out_valid),
    .cs_out_data    (cs_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAINS
  // One word a chain from the netlist trace: bit 16 the inversion, bits 15:0 the cycles from
  // scan_in to scan_out.
  logic [31:0] chain_word [CHAINS];
  int latency [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int segment;
  bit pattern [CHAINS][$];

  // Walking one, walking zero, then a pseudo-random run, each one longer than the longest chain
  function automatic void make_pattern(input int chain);
    logic [31:0] lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
    pattern[chain] = {};
    for (int index = 0; index < segment; index++) begin
      pattern[chain].push_back(index == chain % segment);
    end
    for (int index = 0; index < segment; index++) begin
      pattern[chain].push_back(index != (chain + 1) % segment);
    end
    for (int index = 0; index < segment; index++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      pattern[chain].push_back(lfsr[0]);
    end
  endfunction

  // FAILURES
  int failures = 0;
  int mismatches [CHAINS];
  int compared [CHAINS];

  function automatic void fail(input string text);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $error("%0.3f ns: %s", $realtime, text);
    end
  endfunction

  // CLOCKS
  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // SHIFT
  // Each sample is taken before the next bit is driven, so the bit driven after edge k appears
  // at the sample after edge k + latency.
  task automatic shift(input bit ring_domain, input int cycles);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (ring_domain) begin
        @(posedge ring_clk);
      end else begin
        @(posedge core_clk);
      end
      #(DRIVE_DELAY_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        if ((chain == RING_CHAIN) != ring_domain || chain_word[chain] === BROKEN) begin
          continue;
        end
        position = cycle - latency[chain];
        if (position >= 0 && position < pattern[chain].size()) begin
          logic expected;
          expected = pattern[chain][position] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            fail($sformatf("chain %0d bit %0d: scan_out is %b, %b expected", chain, position, scan_out[chain], expected));
          end
        end
        scan_in[chain] = (cycle < pattern[chain].size()) ? pattern[chain][cycle] : 1'b0;
      end
    end
  endtask

  // TEST
  string chains_file;
  int core_cycles = 0;
  int ring_cycles = 0;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      fail("no +chains= file given");
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_word[chain] = 'x;
    end
    $readmemh(chains_file, chain_word);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain] === BROKEN) begin
        fail($sformatf("chain %0d has no traced length", chain));
        chain_word[chain] = BROKEN;
        continue;
      end
      latency[chain] = chain_word[chain][15:0];
      inverted[chain] = chain_word[chain][16];
      longest = (latency[chain] > longest) ? latency[chain] : longest;
    end
    segment = longest + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      if (chain_word[chain] !== BROKEN) begin
        if (chain == RING_CHAIN) begin
          ring_cycles = (pattern[chain].size() + latency[chain] > ring_cycles) ? pattern[chain].size() + latency[chain] : ring_cycles;
        end else begin
          core_cycles = (pattern[chain].size() + latency[chain] > core_cycles) ? pattern[chain].size() + latency[chain] : core_cycles;
        end
      end
    end

    fork
      shift(1'b0, core_cycles);
      shift(1'b1, ring_cycles);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_word[chain] === BROKEN) begin
        continue;
      end
      $display("SCAN chain %0d: %0d cycles, inverted %0d, %0d bits compared, %0d mismatches",
               chain, latency[chain], inverted[chain], compared[chain], mismatches[chain]);
      if (compared[chain] != pattern[chain].size()) begin
        fail($sformatf("chain %0d: %0d bits compared, %0d sent", chain, compared[chain], pattern[chain].size()));
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
