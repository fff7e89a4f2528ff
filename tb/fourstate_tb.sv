`timescale 1ns/1ps

module fourstate_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 11.76;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 7.3;         // keeps ring edges off core edges
  localparam real DRIVE_DELAY_NS = 1.0;        // inputs change this long after their clock's rising edge
  localparam int RESET_EDGES = 6;              // edges of each clock with its reset asserted
  localparam int CORE_ENTRY_EDGES = 4;         // core outputs launched from this edge of the reset on are low
  localparam int CORE_EXIT_EDGES = 4;          // and stay low through this edge after the release
  localparam int DEFAULT_IDLE_CYCLES = 400;
  localparam int RING_RETURN_LIMIT = 200;      // ring_clk cycles for a frame to come back
  localparam int CHIPSUM_TRANSFERS = 6;
  localparam int TAIL_CYCLES = 60;
  localparam int MAX_REPORTS = 25;
  localparam real TIME_LIMIT_NS = 2.0e6;

  // REGISTER MAP
  localparam logic [7:0] ADDR_CONFIG = 8'h00;
  localparam logic [7:0] ADDR_DTX_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h40;
  localparam logic [7:0] ADDR_SCRATCH = 8'h41;

  // PORTS
  // Everything starts unknown, resets included, and data inputs stay unknown while their valid is low.
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        smp_valid = 1'bx;
  logic [31:0] smp_data = 'x;
  logic        smp_tti_start = 1'bx;
  logic [5:0]  smp_tti_num = 'x;
  logic        ring_in_valid = 1'bx;
  logic [7:0]  ring_in_data = 'x;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        sb_valid;
  logic [14:0] sb_data;
  logic        sb_first;
  logic        sb_last;
  logic        sb_ready = 1'bx;
  logic        edpcch_valid;
  logic [11:0] edpcch_data;
  logic        cs_in_valid = 1'bx;
  logic [95:0] cs_in_data = 'x;
  logic        cs_out_valid;
  logic [95:0] cs_out_data;
  logic        scan_en = 1'bx;
  logic        scan_mode = 1'bx;
  logic [8:0]  scan_in = 'x;
  logic [8:0]  scan_out;

  nene_edch dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_tti_start  (smp_tti_start),
    .smp_tti_num    (smp_tti_num),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .sb_valid       (sb_valid),
    .sb_data        (sb_data),
    .sb_first       (sb_first),
    .sb_last        (sb_last),
    .sb_ready       (sb_ready),
    .edpcch_valid   (edpcch_valid),
    .edpcch_data    (edpcch_data),
    .cs_in_valid    (cs_in_valid),
    .cs_in_data     (cs_in_data),
    .cs_out_valid   (cs_out_valid),
    .cs_out_data    (cs_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // FAILURES
  // Each kind of failure is counted under its signal and reported in full only the first few times
  int failures = 0;
  int failures_by_signal [string];
  realtime first_failure [string];

  function automatic void fail(input string signal, input string text);
    failures++;
    if (!failures_by_signal.exists(signal)) begin
      failures_by_signal[signal] = 0;
      first_failure[signal] = $realtime;
    end
    failures_by_signal[signal]++;
    if (failures <= MAX_REPORTS) begin
      $error("%0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void summary();
    foreach (failures_by_signal[signal]) begin
      $display("FOURSTATE miss %s: %0d samples, first at %0.3f ns", signal, failures_by_signal[signal], first_failure[signal]);
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d failures)", failures);
    end
  endfunction

  // RESET STATE PER DOMAIN
  // 0 before the reset has acted, 1 in reset, 2 after the release. The core reset passes flops
  // in both directions, so its outputs are judged from E4 of the reset to E4 of the release.
  int core_state = 0;
  int ring_state = 0;
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int ring_reset_edges = 0;
  longint core_checks = 0;
  int chipsum_outputs = 0;
  longint ring_checks = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_edges++;
      if (core_state == 0 && core_reset_edges >= CORE_ENTRY_EDGES) begin
        core_state = 1;
      end
    end else if (core_state == 1) begin
      core_release_edges++;
      if (core_release_edges > CORE_EXIT_EDGES) begin
        core_state = 2;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_reset_edges++;
      if (ring_state == 0) begin
        ring_state = 1;
      end
    end
  end

  // CORE OUTPUTS
  // Outputs are sampled half a period after each rising edge, where they hold the value that the
  // next edge sees. In reset every valid must be low; afterwards every control bit must be known.
  always @(negedge core_clk) begin
    if (core_state == 1) begin
      core_checks++;
      if (sb_valid !== 1'b0) fail("sb_valid", $sformatf("sb_valid is %b in core reset", sb_valid));
      if (edpcch_valid !== 1'b0) fail("edpcch_valid", $sformatf("edpcch_valid is %b in core reset", edpcch_valid));
      if (cs_out_valid !== 1'b0) fail("cs_out_valid", $sformatf("cs_out_valid is %b in core reset", cs_out_valid));
      if ($isunknown({sb_first, sb_last})) fail("sb_first_last", $sformatf("sb_first, sb_last are %b in core reset", {sb_first, sb_last}));
    end else if (core_state == 2) begin
      core_checks++;
      if ($isunknown(sb_valid)) fail("sb_valid", $sformatf("sb_valid is %b after reset", sb_valid));
      if ($isunknown({sb_first, sb_last})) fail("sb_first_last", $sformatf("sb_first, sb_last are %b after reset", {sb_first, sb_last}));
      if ($isunknown(edpcch_valid)) fail("edpcch_valid", $sformatf("edpcch_valid is %b after reset", edpcch_valid));
      if ($isunknown(cs_out_valid)) fail("cs_out_valid", $sformatf("cs_out_valid is %b after reset", cs_out_valid));
      if (sb_valid === 1'b1 && $isunknown(sb_data)) fail("sb_data", $sformatf("sb_data is %h while sb_valid is high", sb_data));
      if (edpcch_valid === 1'b1 && $isunknown(edpcch_data)) fail("edpcch_data", $sformatf("edpcch_data is %h while edpcch_valid is high", edpcch_data));
      if (cs_out_valid === 1'b1) chipsum_outputs++;
      if (cs_out_valid === 1'b1 && $isunknown(cs_out_data)) fail("cs_out_data", $sformatf("cs_out_data is %h while cs_out_valid is high", cs_out_data));
    end
    if (core_state != 0 && $isunknown(scan_out)) begin
      fail("scan_out", $sformatf("scan_out is %b at a core_clk edge", scan_out));
    end
  end

  // RING OUTPUTS
  always @(negedge ring_clk) begin
    if (ring_state == 1) begin
      ring_checks++;
      if (ring_out_valid !== 1'b0) fail("ring_out_valid", $sformatf("ring_out_valid is %b in ring reset", ring_out_valid));
    end else if (ring_state == 2) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) fail("ring_out_valid", $sformatf("ring_out_valid is %b after reset", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) fail("ring_out_data", $sformatf("ring_out_data is %h while ring_out_valid is high", ring_out_data));
    end
    if (ring_state != 0 && $isunknown(scan_out)) begin
      fail("scan_out", $sformatf("scan_out is %b at a ring_clk edge", scan_out));
    end
  end

  // RING REPLIES
  logic [7:0] reply [6];
  int reply_count = 0;
  int replies = 0;
  int frames = 0;

  always @(negedge ring_clk) begin
    if (ring_state == 2) begin
      if (ring_out_valid === 1'b1) begin
        if (reply_count < 6) begin
          reply[reply_count] = ring_out_data;
        end
        reply_count++;
        if (reply_count == 6) begin
          replies++;
        end else if (reply_count > 6) begin
          fail("ring_out_frame", "a frame on ring_out runs past six bytes");
        end
      end else if (reply_count != 0) begin
        if (reply_count != 6) begin
          fail("ring_out_frame", $sformatf("a frame on ring_out broke off after %0d bytes", reply_count));
        end
        reply_count = 0;
      end
    end
  end

  task automatic ring_frame(input logic read, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] reply_data, output logic [7:0] reply_header);
    logic [7:0] frame [6];
    int replies_before;
    int waited;

    frame[0] = {3'd0, read, 1'b0, 1'b0, 2'b00};
    frame[1] = address;
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
    replies_before = replies;
    frames++;

    for (int index = 0; index < 6; index++) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY_NS);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;

    waited = 0;
    while (replies == replies_before && waited < RING_RETURN_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    reply_header = 'x;
    reply_data = 'x;
    if (replies == replies_before) begin
      fail("ring_reply", $sformatf("frame to address %02h did not come back within %0d ring_clk cycles", address, RING_RETURN_LIMIT));
      return;
    end

    // Let the last byte's sample settle before reading the reply
    @(posedge ring_clk);
    reply_header = reply[0];
    reply_data = {reply[5], reply[4], reply[3], reply[2]};
    if ($isunknown({reply[0], reply[1], reply_data})) begin
      fail("ring_reply", $sformatf("reply to address %02h holds unknown bits: %02h %02h %08h", address, reply[0], reply[1], reply_data));
    end else if (reply[0][2] !== 1'b1 || reply[0][3] !== 1'b0) begin
      fail("ring_reply", $sformatf("reply to address %02h has header %02h: not done, or refused", address, reply[0]));
    end else if (reply[1] !== address) begin
      fail("ring_reply", $sformatf("reply to address %02h names address %02h", address, reply[1]));
    end
  endtask

  // STIMULUS
  int idle_cycles;
  logic [31:0] value;
  logic [7:0] header;

  initial begin
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = DEFAULT_IDLE_CYCLES;
    end

    // Both resets asserted from an unknown start
    #2.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    smp_valid = 1'b0;
    ring_in_valid = 1'b0;
    cs_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;

    // Releases fall between edges of their own clock
    fork
      begin
        wait (core_reset_edges >= RESET_EDGES);
        #(CORE_PERIOD_NS * 0.4);
        core_rst_n = 1'b1;
      end
      begin
        wait (ring_reset_edges >= RESET_EDGES);
        #(RING_PERIOD_NS * 0.4);
        ring_rst_n = 1'b1;
        ring_state = 2;
      end
    join

    // Idle inputs
    repeat (idle_cycles) @(posedge core_clk);

    // Short ring access
    ring_frame(1'b0, ADDR_SCRATCH, 32'h5AC3_0F96, value, header);
    ring_frame(1'b1, ADDR_SCRATCH, 32'h0000_0000, value, header);
    if (!$isunknown(value) && value !== 32'h5AC3_0F96) begin
      fail("ring_readback", $sformatf("SCRATCH reads %08h after a write of 5ac30f96", value));
    end
    ring_frame(1'b1, ADDR_RING_STATUS, 32'h0000_0000, value, header);
    ring_frame(1'b0, ADDR_DTX_THRESHOLD, 32'h0000_0123, value, header);
    ring_frame(1'b1, ADDR_DTX_THRESHOLD, 32'h0000_0000, value, header);
    if (!$isunknown(value) && value[12:0] !== 13'h0123) begin
      fail("ring_readback", $sformatf("DTX_THRESHOLD reads %08h after a write of 123", value));
    end
    ring_frame(1'b1, ADDR_CONFIG, 32'h0000_0000, value, header);
    ring_frame(1'b1, ADDR_STATUS, 32'h0000_0000, value, header);

    // Short pass-through burst
    @(posedge core_clk);
    for (int index = 0; index < CHIPSUM_TRANSFERS; index++) begin
      #(DRIVE_DELAY_NS);
      cs_in_valid = 1'b1;
      cs_in_data = {$urandom, $urandom, $urandom};
      @(posedge core_clk);
    end
    #(DRIVE_DELAY_NS);
    cs_in_valid = 1'b0;
    cs_in_data = 'x;

    repeat (TAIL_CYCLES) @(posedge core_clk);
    $display("FOURSTATE checked %0d core_clk and %0d ring_clk samples, %0d ring replies", core_checks, ring_checks, replies);
    if (replies != frames) begin
      fail("ring_reply", $sformatf("%0d ring replies to %0d frames", replies, frames));
    end
    if (chipsum_outputs != CHIPSUM_TRANSFERS) begin
      fail("cs_out_valid", $sformatf("%0d pass-through transfers came out of %0d", chipsum_outputs, CHIPSUM_TRANSFERS));
    end
    summary();
    $finish;
  end

  // sb_ready is a known random level, so the soft-bit port sees both values
  always @(posedge core_clk) begin
    #(DRIVE_DELAY_NS);
    sb_ready = $urandom_range(0, 1);
  end

  initial begin
    #(TIME_LIMIT_NS);
    fail("time_limit", "time limit reached");
    summary();
    $finish;
  end

endmodule
