`timescale 1ns/1ps

module nene_edch_tb;

  // SIZES AND CODES

  localparam int STIM_DEPTH = 1 << 18;
  localparam int EDPCCH_DEPTH = 1 << 12;
  localparam int SB_DEPTH = 1 << 16;
  localparam int MARK_DEPTH = 256;
  localparam int EXPECTED_FINGERS = 10;        // the design's default, which the bench never overrides
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 7.3;         // keeps ring edges off core edges at the nominal period
  localparam longint unsigned RING_RETURN_LIMIT = 64;
  localparam longint unsigned RING_QUIET_CYCLES = 80;
  localparam longint unsigned QUIET_CYCLES = 2000;
  localparam int FIRST_RESET_CYCLES = 20;
  localparam int TTI_SAMPLES = 15360;
  localparam int CHIP0_POSITION = 127;
  localparam int LAST_CHIP_POSITION = 125;     // chip 7,679, in the next TTI
  localparam longint unsigned DECISION_LIMIT = 2000;    // E-DPCCH values are held this long for the decision
  localparam int FIRST_RING_RESET_CYCLES = 6;

  localparam logic [3:0] OP_SAMPLE = 4'd1;
  localparam logic [3:0] OP_RING = 4'd2;
  localparam logic [3:0] OP_CORE_RESET = 4'd3;
  localparam logic [3:0] OP_RING_RESET = 4'd4;
  localparam logic [3:0] OP_READY = 4'd5;
  localparam logic [3:0] OP_MARK = 4'd6;
  localparam logic [3:0] OP_SWEEP = 4'd7;
  localparam logic [3:0] OP_END = 4'd15;

  localparam logic [7:0] ADDR_CONFIG = 8'h00;
  localparam logic [7:0] ADDR_DTX_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDR_XSTATE0 = 8'h02;
  localparam logic [7:0] ADDR_XSTATE4 = 8'h06;
  localparam logic [7:0] ADDR_FINGER0 = 8'h10;
  localparam logic [7:0] ADDR_FINGER_ABSENT = 8'h1F;
  localparam logic [31:0] FINGER_ONES = 32'h0000_7F03;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h40;
  localparam logic [7:0] ADDR_SCRATCH = 8'h41;
  localparam logic [7:0] ADDR_UNKNOWN = 8'h42;
  localparam logic [7:0] ADDR_ETFCI = 8'h80;

  localparam logic [2:0] STEP_FRAME = 3'd0;
  localparam logic [2:0] STEP_PARTIAL = 3'd1;
  localparam logic [2:0] STEP_INTO_RESET = 3'd2;
  localparam logic [2:0] STEP_CORE_RESET = 3'd3;
  localparam logic [2:0] STEP_RING_RESET = 3'd4;
  localparam logic [2:0] STEP_WAIT = 3'd5;
  localparam logic [2:0] STEP_WAIT_CORE = 3'd6;

  localparam logic [2:0] RING_IDLE = 3'd0;
  localparam logic [2:0] RING_SEND = 3'd1;
  localparam logic [2:0] RING_RETURN = 3'd2;
  localparam logic [2:0] RING_QUIET = 3'd3;
  localparam logic [2:0] RING_WAIT = 3'd4;
  localparam logic [2:0] RING_WAIT_CORE = 3'd5;

  localparam logic [1:0] ORIGIN_PREAMBLE = 2'd0;
  localparam logic [1:0] ORIGIN_STIM = 2'd1;
  localparam logic [1:0] ORIGIN_SWEEP = 2'd2;

  localparam logic [1:0] RESET_NONE = 2'd0;
  localparam logic [1:0] RESET_CORE = 2'd1;
  localparam logic [1:0] RESET_RING = 2'd2;

  localparam logic [1:0] ALTERNATIVE_NEVER = 2'd0;
  localparam logic [1:0] ALTERNATIVE_ALWAYS = 2'd1;
  localparam logic [1:0] ALTERNATIVE_IF_REFUSED = 2'd2;

  localparam logic [7:0] SWEEP_TABLE = 8'd1;
  localparam logic [7:0] SWEEP_REGISTERS = 8'd2;

  localparam logic [1:0] PLAYER_OFF = 2'd0;
  localparam logic [1:0] PLAYER_ON = 2'd1;
  localparam logic [1:0] PLAYER_DONE = 2'd2;

  typedef struct packed {
    logic [2:0] kind;
    logic [7:0] header;
    logic [7:0] address;
    logic [31:0] data;
    logic [7:0] return_header;
    logic [31:0] return_data;
    logic [31:0] return_mask;
    logic checked;
    logic [31:0] count;                        // bytes of a partial frame, cycles of a reset or wait
    logic [1:0] origin;
    logic [31:0] source;                       // stim word index, or preamble or sweep step
    logic [63:0] not_before;                   // core cycle before which the frame is held back
    logic [1:0] reset_kind;                    // a reset started from the frame's own bytes
    logic [2:0] reset_byte;                    // at the ring edge that samples this byte
    logic [7:0] reset_delay;                   // and this many core edges later
    logic [7:0] reset_length;                  // core cycles, or ring cycles for a ring reset
    logic refused_either;                      // that reset may or may not get the frame refused
    logic [31:0] alternative;                  // the other value that a read may return
    logic [1:0] alternative_when;
    logic expect_refusals;                     // a RING_STATUS read of the refusals seen so far
  } ring_step_t;

  // PORTS

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic smp_tti_start = 1'b0;
  logic [5:0] smp_tti_num = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic sb_valid;
  logic [14:0] sb_data;
  logic sb_first;
  logic sb_last;
  logic sb_ready = 1'b1;
  logic edpcch_valid;
  logic [11:0] edpcch_data;
  logic cs_in_valid = 1'b0;
  logic [95:0] cs_in_data = '0;
  logic cs_out_valid;
  logic [95:0] cs_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  nene_edch dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_tti_start(smp_tti_start),
    .smp_tti_num(smp_tti_num),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .sb_valid(sb_valid),
    .sb_data(sb_data),
    .sb_first(sb_first),
    .sb_last(sb_last),
    .sb_ready(sb_ready),
    .edpcch_valid(edpcch_valid),
    .edpcch_data(edpcch_data),
    .cs_in_valid(cs_in_valid),
    .cs_in_data(cs_in_data),
    .cs_out_valid(cs_out_valid),
    .cs_out_data(cs_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE

  real core_period = 11.76;
  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;
  realtime stim_start_time = 0.0;
  realtime stim_end_time = 0.0;
  string case_name = "";
  string case_dir = "tests/cases";
  string case_path = "";
  int unsigned seed = 1;
  bit finished = 1'b0;
  int ring_steps_done = 0;
  int ring_lost = 0;

  logic [63:0] stim [0:STIM_DEPTH-1];
  logic [12:0] edpcch_expect [0:EDPCCH_DEPTH-1];  // bit 12 marks a line missing from the file
  logic [18:0] sb_expect [0:SB_DEPTH-1];          // bit 17 likewise, bit 18 a pass that a core reset ends
  logic [32:0] counts [0:3];
  int stim_count = 0;
  int edpcch_count = 0;
  int sb_count = 0;

  longint unsigned cycle = 0;
  longint unsigned ring_cycle = 0;
  longint unsigned watchdog_cycles = 0;
  realtime watchdog_ns = 0.0;
  bit watchdog_armed = 1'b0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("at %0.3f ns, core cycle %0d, ring cycle %0d: %s", $realtime, cycle, ring_cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string edpcch_text(input logic [11:0] value);
    return $sformatf("%03h (dtx %0d dropped %0d happy %0d rsn %0d etfci %0d)",
                     value, value[11], value[10], value[9], value[8:7], value[6:0]);
  endfunction

  function automatic string triplet_text(input logic [16:0] value);
    return $sformatf("first %0d last %0d sys %0d p1 %0d p2 %0d (%05h)",
                     value[16], value[15], $signed(value[14:10]), $signed(value[9:5]),
                     $signed(value[4:0]), value[14:0]);
  endfunction

  // CLOCKS

  // With +ring_ratio=N (even) the ring clock runs at N core periods with its edges on core
  // falling edges. Every separate ring edge costs the simulator a full evaluation, about a
  // fifth of a run at 50 ns, so the runs that give no power figure share the core's edges.
  real ring_period = RING_PERIOD_NS;
  real ring_phase = RING_PHASE_NS;
  int ring_ratio_arg = 0;

  bit clocks_go = 1'b0;

  initial begin
    wait (clocks_go);
    run_core_clock();
  end

  initial begin
    wait (clocks_go);
    run_ring_clock();
  end

  task automatic run_core_clock();
    realtime half;
    half = core_period / 2.0;
    forever begin
      #(half);
      core_edge_time = $realtime;
      core_clk = 1'b1;
      #(half);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    realtime half;
    half = ring_period / 2.0;
    #(ring_phase);
    forever begin
      #(half);
      ring_edge_time = $realtime;
      ring_clk = 1'b1;
      #(half);
      ring_clk = 1'b0;
    end
  endtask

  // RESETS

  // Both resets change in mid-cycle, never on an edge of their own clock. A stim reset asserts
  // right after the edge that takes the sample before it and releases after `length` more edges,
  // so the first accepted edge (E5) is the fifth edge after the release. A ring reset started
  // from a frame counts its delay in core edges, which the ring's edges never meet.
  event core_reset_start;
  event ring_reset_start;
  int core_reset_cycles = 0;
  int core_reset_delay = 1;
  int ring_reset_cycles = 0;
  int ring_reset_delay = -1;
  bit core_reset_busy = 1'b0;
  bit ring_reset_busy = 1'b0;
  bit core_reset_fell = 1'b0;
  int refusals_seen = 0;
  int refusals_total = 0;

  initial begin
    forever begin
      @(core_reset_start);
      repeat (core_reset_delay) @(posedge core_clk);
      #(core_period * 0.3);
      steady_snapshot();
      core_rst_n = 1'b0;
      core_reset_fell = 1'b1;
      steady_check("core_rst_n fell");
      repeat (core_reset_cycles) @(posedge core_clk);
      #(core_period * 0.55);
      steady_snapshot();
      core_rst_n = 1'b1;
      steady_check("core_rst_n rose");
      core_reset_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      @(ring_reset_start);
      if (ring_reset_delay < 0) begin
        @(posedge ring_clk);
        #(ring_period * 0.4);
      end else begin
        repeat (ring_reset_delay) @(posedge core_clk);
        #(core_period * 0.3);
      end
      steady_snapshot();
      ring_rst_n = 1'b0;
      refusals_seen = 0;
      steady_check("ring_rst_n fell");
      repeat (ring_reset_cycles) @(posedge ring_clk);
      #(ring_period * 0.6);
      steady_snapshot();
      ring_rst_n = 1'b1;
      steady_check("ring_rst_n rose");
      ring_reset_busy = 1'b0;
    end
  end

  task automatic request_core_reset(input int length, input int delay);
    if (core_reset_busy) begin
      fail("a core reset was requested while the previous one is still asserted");
    end
    if (length < 3) begin
      fail($sformatf("a core reset of %0d edges is shorter than the three that the interface notes ask for", length));
    end
    core_reset_busy = 1'b1;
    core_reset_delay = delay;
    core_reset_cycles = length;
    -> core_reset_start;
  endtask

  task automatic request_ring_reset(input int length, input int delay);
    if (ring_reset_busy) begin
      fail("a ring reset was requested while the previous one is still asserted");
    end
    ring_reset_busy = 1'b1;
    ring_reset_delay = delay;
    ring_reset_cycles = (length < 1) ? 1 : length;
    -> ring_reset_start;
  endtask

  // OUTPUTS BETWEEN EDGES

  // Only the resets change between clock edges, so the outputs are compared across each reset
  // edge up to just before the next edge of their own clock. Watching every output change
  // instead cost a scheduler pass per change in every cycle.
  localparam realtime STEADY_GUARD_NS = 0.02;

  bit core_checks_on = 1'b0;
  bit ring_checks_on = 1'b0;
  logic [127:0] core_steady_value;
  logic [8:0] ring_steady_value;

  function automatic logic [127:0] core_outputs();
    return {sb_valid, sb_data, sb_first, sb_last, edpcch_valid, edpcch_data, cs_out_valid, cs_out_data};
  endfunction

  task automatic steady_snapshot();
    core_steady_value = core_outputs();
    ring_steady_value = {ring_out_valid, ring_out_data};
  endtask

  event core_steady_start;
  event ring_steady_start;
  string steady_what = "";
  realtime core_steady_left = 0.0;
  realtime ring_steady_left = 0.0;

  task automatic steady_check(input string what);
    steady_what = what;
    core_steady_left = core_edge_time + core_period - $realtime - STEADY_GUARD_NS;
    ring_steady_left = ring_edge_time + ring_period - $realtime - STEADY_GUARD_NS;
    if (core_checks_on && core_steady_left > STEADY_GUARD_NS) -> core_steady_start;
    if (ring_checks_on && ring_steady_left > STEADY_GUARD_NS) -> ring_steady_start;
  endtask

  initial begin
    forever begin
      @(core_steady_start);
      #(core_steady_left);
      if (core_outputs() !== core_steady_value) begin
        fail($sformatf("a core_clk output changed between core_clk edges after %s (was %h, now %h)",
                       steady_what, core_steady_value, core_outputs()));
      end
    end
  end

  initial begin
    forever begin
      @(ring_steady_start);
      #(ring_steady_left);
      if ({ring_out_valid, ring_out_data} !== ring_steady_value) begin
        fail($sformatf("a ring_clk output changed between ring_clk edges after %s (was %h, now %h)",
                       steady_what, ring_steady_value, {ring_out_valid, ring_out_data}));
      end
    end
  end

  // RING QUEUE

  ring_step_t ring_queue [$];
  bit ring_idle = 1'b1;

  function automatic ring_step_t frame_step(input logic [2:0] hops, input logic read,
                                            input logic done, input logic [7:0] address,
                                            input logic [31:0] data);
    ring_step_t step;
    step = '0;
    step.kind = STEP_FRAME;
    step.header = {hops, read, 1'b0, done, 2'b00};
    step.address = address;
    step.data = data;
    step.return_data = data;
    step.return_mask = 32'hFFFF_FFFF;
    step.checked = 1'b1;
    step.count = 6;
    if (done) begin
      step.return_header = step.header;
    end else if (hops != 3'd0) begin
      step.return_header = {hops - 3'd1, read, 1'b0, 1'b0, 2'b00};
    end else begin
      step.return_header = {3'd0, read, 1'b0, 1'b1, 2'b00};
    end
    return step;
  endfunction

  function automatic ring_step_t write_step(input logic [7:0] address, input logic [31:0] data);
    return frame_step(3'd0, 1'b0, 1'b0, address, data);
  endfunction

  // A read carries the inverse of the awaited value, so a node that forwards it unchanged fails.
  function automatic ring_step_t read_step(input logic [7:0] address, input logic [31:0] value,
                                           input logic [31:0] mask);
    ring_step_t step;
    step = frame_step(3'd0, 1'b1, 1'b0, address, ~value);
    step.return_data = value;
    step.return_mask = mask;
    return step;
  endfunction

  function automatic ring_step_t refused_step(input logic read, input logic [7:0] address,
                                              input logic [31:0] data);
    ring_step_t step;
    step = frame_step(3'd0, read, 1'b0, address, data);
    step.return_header = {3'd0, read, 1'b1, 1'b1, 2'b00};
    return step;
  endfunction

  function automatic ring_step_t control_step(input logic [2:0] kind, input int count);
    ring_step_t step;
    step = '0;
    step.kind = kind;
    step.count = count;
    return step;
  endfunction

  // A stim frame carries {0, check, refused, done} in [47:44] and in [59:48] the core cycles by which
  // it is held back after the sample before it. An unchecked frame must still come back.
  function automatic ring_step_t stim_ring_step(input logic [63:0] word, input int index,
                                                input longint unsigned now);
    ring_step_t step;
    logic read;
    logic checked;
    logic refused;
    logic done;
    read = word[40];
    checked = word[46];
    refused = word[45];
    done = word[44];
    step = frame_step(word[43:41], read, 1'b0, word[39:32], read ? ~word[31:0] : word[31:0]);
    step.checked = checked;
    step.origin = ORIGIN_STIM;
    step.source = index;
    step.not_before = now + 64'(word[59:48]);
    if (word[43:41] == 3'd0) begin
      step.return_header = {3'd0, read, refused, done, 2'b00};
      if (read && done && !refused) begin
        step.return_data = word[31:0];
      end
    end
    return step;
  endfunction

  // PREAMBLE

  // Every run starts with the ring node's own rules, then returns SCRATCH and the counters to reset state.
  task automatic queue_preamble(input logic [31:0] random_word);
    logic [31:0] first_value;
    logic [31:0] second_value;
    ring_step_t step;
    first_value = random_word;
    second_value = ~random_word ^ 32'h0F0F_3C3C;

    ring_queue.push_back(read_step(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF));
    ring_queue.push_back(write_step(ADDR_SCRATCH, first_value));
    ring_queue.push_back(read_step(ADDR_SCRATCH, first_value, 32'hFFFF_FFFF));
    ring_queue.push_back(frame_step(3'd2, 1'b0, 1'b0, ADDR_SCRATCH, second_value));
    ring_queue.push_back(frame_step(3'd0, 1'b0, 1'b1, ADDR_SCRATCH, second_value));
    ring_queue.push_back(frame_step(3'd5, 1'b1, 1'b1, ADDR_SCRATCH, second_value));
    step = write_step(ADDR_SCRATCH, second_value);
    step.kind = STEP_PARTIAL;
    step.count = 3;
    ring_queue.push_back(step);
    ring_queue.push_back(read_step(ADDR_SCRATCH, first_value, 32'hFFFF_FFFF));

    ring_queue.push_back(read_step(ADDR_RING_STATUS, 32'h0, 32'h0000_FF01));
    ring_queue.push_back(read_step(ADDR_STATUS, EXPECTED_FINGERS, 32'h00FF_FF0F));
    ring_queue.push_back(read_step(ADDR_CONFIG, 32'h0000_8463, 32'h0000_FFFF));
    ring_queue.push_back(read_step(ADDR_DTX_THRESHOLD, 32'd400, 32'h0000_1FFF));
    ring_queue.push_back(read_step(ADDR_XSTATE0, 32'h0100_0000, 32'h01FF_FFFF));
    ring_queue.push_back(read_step(ADDR_XSTATE4, 32'h0100_0000, 32'h01FF_FFFF));
    ring_queue.push_back(read_step(ADDR_FINGER0, 32'h0, 32'h0000_7F03));
    ring_queue.push_back(write_step(ADDR_CONFIG, 32'h0000_5A72));
    ring_queue.push_back(read_step(ADDR_CONFIG, 32'h0000_5A72, 32'h0000_FFFF));
    ring_queue.push_back(write_step(ADDR_CONFIG, 32'h0000_8463));
    ring_queue.push_back(write_step(ADDR_FINGER_ABSENT, 32'h0000_7F03));
    ring_queue.push_back(read_step(ADDR_FINGER_ABSENT, 32'h0, 32'hFFFF_FFFF));
    ring_queue.push_back(write_step(ADDR_UNKNOWN, first_value));
    ring_queue.push_back(read_step(ADDR_UNKNOWN, 32'h0, 32'hFFFF_FFFF));

    // every finger register with all its bits set, cleared by the core reset below
    for (int f = 0; f < EXPECTED_FINGERS; f++) begin
      ring_queue.push_back(write_step(ADDR_FINGER0 + 8'(f), FINGER_ONES));
    end
    for (int f = 0; f < EXPECTED_FINGERS; f++) begin
      ring_queue.push_back(read_step(ADDR_FINGER0 + 8'(f), FINGER_ONES, 32'hFFFF_FFFF));
    end

    // core reset alone, core-side frames refused
    ring_queue.push_back(control_step(STEP_CORE_RESET, 1600));
    ring_queue.push_back(control_step(STEP_WAIT, 10));
    ring_queue.push_back(refused_step(1'b0, ADDR_CONFIG, 32'h0000_1111));
    ring_queue.push_back(refused_step(1'b1, ADDR_STATUS, 32'h1234_5678));
    ring_queue.push_back(read_step(ADDR_RING_STATUS, 32'h0000_0201, 32'h0000_FF01));
    ring_queue.push_back(read_step(ADDR_SCRATCH, first_value, 32'hFFFF_FFFF));
    ring_queue.push_back(control_step(STEP_WAIT_CORE, 10));
    ring_queue.push_back(read_step(ADDR_RING_STATUS, 32'h0000_0200, 32'h0000_FF01));
    ring_queue.push_back(read_step(ADDR_CONFIG, 32'h0000_8463, 32'h0000_FFFF));
    for (int f = 0; f < EXPECTED_FINGERS; f++) begin
      ring_queue.push_back(read_step(ADDR_FINGER0 + 8'(f), 32'h0, 32'hFFFF_FFFF));
    end

    // ring reset alone, then a frame in the first accepted cycle
    ring_queue.push_back(control_step(STEP_RING_RESET, 12));
    step = write_step(ADDR_SCRATCH, second_value);
    step.kind = STEP_INTO_RESET;
    ring_queue.push_back(step);
    ring_queue.push_back(read_step(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF));
    ring_queue.push_back(read_step(ADDR_RING_STATUS, 32'h0, 32'h0000_FF01));
    ring_queue.push_back(read_step(ADDR_CONFIG, 32'h0000_8463, 32'h0000_FFFF));

    for (int i = 0; i < ring_queue.size(); i++) begin
      ring_queue[i].source = i;
    end
  endtask

  // SWEEPS

  // The sweeps run on the ring's own steps while the stimulus goes on, and need the ring clock
  // locked to the core clock, so that each offset in core cycles lands in the same place.
  localparam int TABLE_WORDS = 16;             // entries 0 to 31, with word 0 where a write lands whose address was reset
  localparam int TABLE_LAST_OFFSET = 60;
  localparam int REGISTER_FIRST_OFFSET = 1;
  localparam int REGISTER_LAST_OFFSET = 14;
  localparam int SHORT_CORE_RESET = 12;        // three ring cycles, about 150 ns
  localparam int LONG_CORE_RESET = 40;         // ten ring cycles, so that a refused frame can come back during the reset
  localparam int SWEEP_RING_RESET = 3;

  ring_step_t sweep_steps [$];
  ring_step_t table_sweep_steps [$];
  ring_step_t register_sweep_steps [$];
  logic [7:0] sweep_running = 8'd0;
  int sweep_new_values = 0;
  int sweep_old_values = 0;

  function automatic ring_step_t sweep_read(input logic [7:0] address, input logic [31:0] value,
                                            input logic [31:0] alternative, input logic [1:0] when);
    ring_step_t step;
    step = read_step(address, value, 32'hFFFF_FFFF);
    step.data = ~value ^ 32'h5A5A_5A5A;       // neither the value nor the alternative
    step.alternative = alternative;
    step.alternative_when = when;
    return step;
  endfunction

  // E-TFCI writes with a core reset at every core cycle from 0 to 60 after the last byte, each
  // read back with its partner entry and then sent again
  task automatic build_table_sweep();
    logic [31:0] value [0:2*TABLE_WORDS-1];
    ring_step_t step;
    int entry;

    for (int e = 0; e < 2 * TABLE_WORDS; e++) begin
      value[e] = xorshift(32'h7AB1_E000 + 32'(e));
      sweep_steps.push_back(write_step(ADDR_ETFCI + 8'(e), value[e]));
    end

    for (int offset = 0; offset <= TABLE_LAST_OFFSET; offset++) begin
      entry = 2 * (offset % TABLE_WORDS) + (offset / TABLE_WORDS) % 2;
      step = write_step(ADDR_ETFCI + 8'(entry), ~value[entry]);
      step.reset_kind = RESET_CORE;
      step.reset_byte = 3'd5;
      step.reset_delay = 8'(offset);
      step.reset_length = 8'((offset % 2 == 0) ? SHORT_CORE_RESET : LONG_CORE_RESET);
      step.refused_either = 1'b1;
      sweep_steps.push_back(step);
      sweep_steps.push_back(control_step(STEP_WAIT_CORE, 0));
      sweep_steps.push_back(sweep_read(ADDR_ETFCI + 8'(entry), ~value[entry], value[entry], ALTERNATIVE_IF_REFUSED));
      sweep_steps.push_back(sweep_read(ADDR_ETFCI + 8'(entry ^ 1), value[entry ^ 1], 32'h0, ALTERNATIVE_NEVER));
      value[entry] = ~value[entry];
      sweep_steps.push_back(write_step(ADDR_ETFCI + 8'(entry), value[entry]));
    end

    for (int e = 0; e < 2 * TABLE_WORDS; e++) begin
      sweep_steps.push_back(sweep_read(ADDR_ETFCI + 8'(e), value[e], 32'h0, ALTERNATIVE_NEVER));
    end
    step = read_step(ADDR_RING_STATUS, 32'h0, 32'h0000_FF01);
    step.expect_refusals = 1'b1;
    sweep_steps.push_back(step);
  endtask

  // Finger writes around a short core reset, then core-side writes cut by a ring reset
  task automatic build_register_sweep();
    logic [7:0] address;
    logic [31:0] mask;
    logic [31:0] pattern;
    ring_step_t step;

    // a frame whose last byte arrives 50 ns into a core reset is refused and writes nothing
    sweep_steps.push_back(write_step(ADDR_FINGER0, FINGER_ONES));
    step = write_step(ADDR_FINGER0, 32'h0000_2A01);
    step.return_header = {3'd0, 1'b0, 1'b1, 1'b1, 2'b00};
    step.reset_kind = RESET_CORE;
    step.reset_byte = 3'd4;
    step.reset_delay = 8'd0;
    step.reset_length = 8'(SHORT_CORE_RESET);
    sweep_steps.push_back(step);
    sweep_steps.push_back(control_step(STEP_WAIT_CORE, 0));
    sweep_steps.push_back(read_step(ADDR_FINGER0, 32'h0, 32'hFFFF_FFFF));

    // a core reset right after an accepted write does not repeat it
    sweep_steps.push_back(write_step(ADDR_FINGER0 + 8'd1, FINGER_ONES));
    sweep_steps.push_back(control_step(STEP_CORE_RESET, SHORT_CORE_RESET));
    sweep_steps.push_back(control_step(STEP_WAIT_CORE, 0));
    sweep_steps.push_back(read_step(ADDR_FINGER0 + 8'd1, 32'h0, 32'hFFFF_FFFF));

    // a ring reset while a write crosses leaves the old value or the new one, whole, and the
    // read in the first accepted ring cycle after it works
    for (int offset = REGISTER_FIRST_OFFSET; offset <= REGISTER_LAST_OFFSET; offset++) begin
      case (offset % 7)
        5: begin
          address = ADDR_DTX_THRESHOLD;
          mask = 32'h0000_1FFF;
        end
        6: begin
          address = ADDR_CONFIG;
          mask = 32'h0000_FFF3;
        end
        default: begin
          address = ADDR_XSTATE0 + 8'(offset % 7);
          mask = 32'h01FF_FFFF;
        end
      endcase
      pattern = xorshift(32'h4E67_0000 + 32'(offset));
      sweep_steps.push_back(write_step(address, pattern & mask));
      step = write_step(address, ~pattern & mask);
      step.reset_kind = RESET_RING;
      step.reset_byte = 3'd5;
      step.reset_delay = 8'(offset);
      step.reset_length = 8'(SWEEP_RING_RESET);
      sweep_steps.push_back(step);
      sweep_steps.push_back(sweep_read(address, ~pattern & mask, pattern & mask, ALTERNATIVE_ALWAYS));
    end
    step = read_step(ADDR_RING_STATUS, 32'h0, 32'h0000_FF01);
    step.expect_refusals = 1'b1;
    sweep_steps.push_back(step);
  endtask

  task automatic build_sweep(input logic [7:0] kind);
    sweep_steps.delete();
    case (kind)
      SWEEP_TABLE: build_table_sweep();
      SWEEP_REGISTERS: build_register_sweep();
      default: fail($sformatf("unknown sweep %0d", kind));
    endcase
    for (int i = 0; i < sweep_steps.size(); i++) begin
      sweep_steps[i].origin = ORIGIN_SWEEP;
      sweep_steps[i].source = i;
    end
  endtask

  // LOADING

  longint unsigned sum_gap_cycles = 0;
  longint unsigned sum_reset_cycles = 0;
  longint unsigned sum_ring_cycles = 0;
  longint unsigned sum_ready_cycles = 0;
  int ring_word_count = 0;
  int mark_word_count = 0;
  int sweep_step_count = 0;

  task automatic load_case();
    logic [63:0] word;
    logic [3:0] op;
    longint unsigned ring_ratio;
    ring_ratio = longint'(ring_period / core_period) + 1;
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    for (int i = 0; i < EDPCCH_DEPTH; i++) edpcch_expect[i] = 13'h1000;
    for (int i = 0; i < SB_DEPTH; i++) sb_expect[i] = 19'h20000;
    for (int i = 0; i < 4; i++) counts[i] = 33'h1_0000_0000;

    $readmemh({case_path, "counts.hex"}, counts);
    if (counts[0][32] || counts[1][32] || counts[2][32]) begin
      fail({"cannot read three words from ", case_path, "counts.hex"});
      return;
    end
    if (!counts[3][32]) begin
      fail({case_path, "counts.hex holds more than three words"});
      return;
    end
    if (counts[0][31:0] == 0 || counts[0][31:0] > STIM_DEPTH || counts[1][31:0] > EDPCCH_DEPTH - 1
        || counts[2][31:0] > SB_DEPTH - 1) begin
      fail($sformatf("counts.hex gives %0d stim words, %0d E-DPCCH results and %0d triplets, beyond the bench's arrays",
                     counts[0][31:0], counts[1][31:0], counts[2][31:0]));
      return;
    end
    stim_count = counts[0][31:0];
    edpcch_count = counts[1][31:0];
    sb_count = counts[2][31:0];

    $readmemh({case_path, "stim.hex"}, stim);
    if (stim[0] === 64'h0) begin
      fail({"cannot read ", case_path, "stim.hex"});
      return;
    end
    if (edpcch_count > 0) $readmemh({case_path, "edpcch.hex"}, edpcch_expect);
    if (sb_count > 0) $readmemh({case_path, "sb.hex"}, sb_expect);
    if (stim_count < STIM_DEPTH && stim[stim_count] !== 64'h0) begin
      fail($sformatf("stim.hex holds more than the %0d words that counts.hex gives", stim_count));
    end
    for (int i = 0; i < edpcch_count; i++) begin
      if (edpcch_expect[i][12] !== 1'b0) fail($sformatf("edpcch.hex has no line %0d", i));
    end
    if (edpcch_expect[edpcch_count] !== 13'h1000) begin
      fail($sformatf("edpcch.hex holds more than the %0d results that counts.hex gives", edpcch_count));
    end
    for (int i = 0; i < sb_count; i++) begin
      if (sb_expect[i][17] !== 1'b0) fail($sformatf("sb.hex has no line %0d", i));
    end
    if (sb_expect[sb_count] !== 19'h20000) begin
      fail($sformatf("sb.hex holds more than the %0d triplets that counts.hex gives", sb_count));
    end

    // every word is parsed before the run, so a bad case stops here
    for (int i = 0; i < stim_count; i++) begin
      word = stim[i];
      op = word[63:60];
      if ($isunknown(word)) begin
        fail($sformatf("stim word %0d is unknown or missing", i));
      end
      case (op)
        OP_SAMPLE: begin
          if (word[47:40] < 8'd10) begin
            fail($sformatf("stim word %0d: sample gap %0d is below the 10 cycles of the specification",
                           i, word[47:40]));
          end
          sum_gap_cycles += 64'(word[47:40]);
        end
        OP_RING: begin
          ring_word_count++;
        end
        OP_CORE_RESET: sum_reset_cycles += 64'(word[31:0]);
        OP_RING_RESET: sum_ring_cycles += 64'(word[31:0]);
        OP_READY: begin
          if (word[1:0] == 2'd3) fail($sformatf("stim word %0d: unknown sb_ready mode 3", i));
          sum_ready_cycles += 64'(word[31:16]);
        end
        OP_MARK: begin
          if (32'(word[15:0]) >= MARK_DEPTH) fail($sformatf("stim word %0d: MARK index %0d too large", i, word[15:0]));
          mark_word_count++;
        end
        OP_SWEEP: begin
          if (ring_ratio_arg == 0) fail($sformatf("stim word %0d: a sweep needs +ring_ratio", i));
          build_sweep(word[7:0]);
          sweep_step_count += sweep_steps.size();
          if (word[7:0] == SWEEP_TABLE) table_sweep_steps = sweep_steps;
          else register_sweep_steps = sweep_steps;
        end
        OP_END: begin
          if (i != stim_count - 1) fail($sformatf("stim word %0d: END before the last word", i));
        end
        default: fail($sformatf("stim word %0d: unknown op %0d (%016h)", i, op, word));
      endcase
    end
    if (stim[stim_count - 1][63:60] != OP_END) begin
      fail($sformatf("stim.hex does not end with END (word %0d)", stim_count - 1));
    end

    if (finished) return;

    // Room for the stimulus, the ring frames, a slow sb_ready and the drain of the last TTI.
    watchdog_cycles = 4000 + sum_gap_cycles + sum_reset_cycles + sum_ready_cycles
                      + (sum_ring_cycles + 150 * 64'(ring_word_count + sweep_step_count + 60)) * ring_ratio
                      + 4 * 64'(sb_count) + 70000;
    watchdog_ns = watchdog_cycles * core_period * 1.2 + 100000.0;
    $display("case %s: %0d stim words (%0d ring frames, %0d marks, %0d sweep steps), %0d E-DPCCH results, %0d triplets, watchdog %0d cycles",
             case_name, stim_count, ring_word_count, mark_word_count, sweep_step_count, edpcch_count, sb_count,
             watchdog_cycles);
  endtask

  // MAIN

  logic [1:0] player_state = PLAYER_OFF;
  longint unsigned last_sample_edge = 0;
  logic [31:0] cs_random = 32'h1;
  logic [31:0] ready_random = 32'h1;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period < 2.0 || core_period > 1000.0) begin
        $display("+period_ns=%f is out of range", core_period);
        core_period = 11.76;
        fail("bad +period_ns");
      end
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME given");
    end
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("ring_period_ns=%f", ring_period)) begin
      if (ring_period < 20.0 || ring_period > 1000.0) fail($sformatf("+ring_period_ns=%f is out of range", ring_period));
    end
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    if ($value$plusargs("ring_ratio=%d", ring_ratio_arg)) begin
      if (ring_ratio_arg < 2 || ring_ratio_arg > 16 || ring_ratio_arg % 2 != 0) begin
        fail($sformatf("+ring_ratio=%0d must be even, from 2 to 16", ring_ratio_arg));
      end
      ring_period = core_period * ring_ratio_arg;
      ring_phase = core_period;
    end
    clocks_go = 1'b1;
    case_path = {case_dir, "/", case_name, "/"};
    cs_random = xorshift(32'h9E37_79B9 ^ seed);
    ready_random = xorshift(32'h85EB_CA6B ^ (seed * 32'd2654435761));
    if (cs_random == 0) cs_random = 32'h1;
    if (ready_random == 0) ready_random = 32'h1;

    if (!finished) load_case();
    watchdog_armed = !finished;
    queue_preamble(xorshift(cs_random ^ 32'h5555_AAAA));
    ring_idle = 1'b0;

    // power-on reset, asserted after time zero so that its falling edge is seen
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (FIRST_RESET_CYCLES) @(posedge core_clk);
        #(core_period * 0.55);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FIRST_RING_RESET_CYCLES) @(posedge ring_clk);
        #(ring_period * 0.6);
        ring_rst_n = 1'b1;
      end
    join

    wait (ring_idle);
    @(posedge core_clk);
    last_sample_edge = cycle;
    stim_start_time = $realtime;
    player_state = PLAYER_ON;
  end

  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    fail("watchdog: simulated time ran out (clock stopped or run far too long)");
  end

  // CORE CLOCK

  // The core reset as the interface notes give it: with core_rst_n falling between edges E0 and
  // E1 the logic is in reset from just after E3, and with it rising between E0 and E1 it leaves
  // reset just after E4. An input is taken at an edge only with the logic out of reset on both
  // sides of it, and outputs launched at an edge in reset must be low.
  logic [3:0] core_samples = 4'hF;             // core_rst_n at this edge and the three before
  int core_low_edges = 0;
  bit core_in_reset = 1'b0;                    // after this edge
  bit core_was_in_reset = 1'b0;                // after the edge before
  bit core_accept_now = 1'b0;
  bit outputs_low_prev = 1'b0;                 // outputs launched at the edge before must be low
  bit cs_accept1 = 1'b0;
  bit cs_valid1 = 1'b0;
  logic [95:0] cs_data1 = '0;
  bit cs_accept2 = 1'b0;
  bit cs_valid2 = 1'b0;
  logic [95:0] cs_data2 = '0;
  logic [95:0] cs_out_last = '0;
  bit cs_out_quiet = 1'b0;
  int cs_reset_age = 0;
  int cs_burst = 0;
  int cs_countdown = 5;
  longint unsigned cs_checked = 0;

  bit sb_stalled = 1'b0;
  logic [16:0] sb_stalled_word = '0;
  logic [16:0] sb_held = '0;                   // last triplet shown with sb_valid, 0 after a core reset
  logic [11:0] edpcch_held = '0;               // last result, 0 after a core reset
  int sb_index = 0;
  int sb_skipped = 0;                          // expected triplets that a core reset kept from coming out
  int edpcch_index = 0;
  int delivered_reports = 0;
  int tti_started = 0;
  int tti_finished = 0;
  int triplet_in_tti = 0;
  logic [1:0] ready_mode = 2'd0;
  longint unsigned ready_return_edge = 0;
  bit ready_return_set = 1'b0;

  longint unsigned mark_edge [0:MARK_DEPTH-1];
  bit mark_set [0:MARK_DEPTH-1];
  longint unsigned drain_max = 0;
  int marks_done = 0;
  int marks_total = 0;
  int stim_index = 0;
  longint unsigned quiet_start = 0;
  bit quiet_running = 1'b0;
  longint unsigned smp_sent = 0;

  initial begin
    for (int i = 0; i < MARK_DEPTH; i++) begin
      mark_edge[i] = 0;
      mark_set[i] = 1'b0;
    end
  end

  // Inside a TTI whose pass a core reset may end, past its first triplet
  function automatic bit sb_cut_at(input int index);
    return index < sb_count && sb_expect[index][18] && !sb_expect[index][16];
  endfunction

  function automatic bit sb_all_out();
    for (int i = sb_index; i < sb_count; i++) begin
      if (!sb_cut_at(i)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_core_outputs();
    logic [16:0] got;
    logic [16:0] want;
    bit expect_cs;

    if ($isunknown({sb_valid, edpcch_valid, cs_out_valid})) begin
      fail($sformatf("unknown control output: sb_valid %b edpcch_valid %b cs_out_valid %b",
                     sb_valid, edpcch_valid, cs_out_valid));
    end
    if (outputs_low_prev && (sb_valid || edpcch_valid || cs_out_valid)) begin
      fail($sformatf("output valid high after a core_clk edge in reset: sb_valid %b edpcch_valid %b cs_out_valid %b",
                     sb_valid, edpcch_valid, cs_out_valid));
    end

    // pass-through, exactly two stages; the output stage keeps a transfer through the edge
    // after which the logic enters reset
    expect_cs = cs_valid2 && cs_accept2;
    if (cs_out_valid != expect_cs) begin
      fail($sformatf("cs_out_valid is %b, expected %b (cs_in_valid two edges earlier %b)",
                     cs_out_valid, expect_cs, cs_valid2));
    end
    if (expect_cs && (cs_out_data !== cs_data2)) begin
      fail($sformatf("cs_out_data %024h, expected %024h", cs_out_data, cs_data2));
    end
    if (!expect_cs && cs_out_quiet && (cs_out_data !== cs_out_last)) begin
      fail($sformatf("cs_out_data changed to %024h while cs_out_valid is low (held %024h)",
                     cs_out_data, cs_out_last));
    end
    if (expect_cs) cs_checked++;
    cs_out_last = cs_out_data;

    // soft-bit triplets
    got = {sb_first, sb_last, sb_data};
    if (sb_stalled && !outputs_low_prev) begin
      if (sb_valid !== 1'b1) begin
        fail($sformatf("sb_valid fell without a transfer (triplet %0d, %s)", sb_index,
                       triplet_text(sb_stalled_word)));
      end
      if (got !== sb_stalled_word) begin
        fail($sformatf("sb_data/first/last changed while sb_ready was low: was %s, now %s",
                       triplet_text(sb_stalled_word), triplet_text(got)));
      end
    end
    if (sb_valid && sb_ready) begin
      if (sb_first && sb_cut_at(sb_index)) begin
        $display("note: triplet %0d of delivered TTI %0d is the last before the core reset", triplet_in_tti - 1,
                 tti_finished);
        while (sb_cut_at(sb_index)) begin
          sb_index++;
          sb_skipped++;
        end
        tti_finished++;
      end
      if (sb_index >= sb_count) begin
        fail($sformatf("extra triplet %0d (only %0d expected): %s", sb_index, sb_count, triplet_text(got)));
      end
      want = sb_expect[sb_index][16:0];
      if (got !== want) begin
        fail($sformatf("triplet %0d (TTI %0d of the delivered ones, triplet %0d in it): expected %s, got %s",
                       sb_index, tti_finished, sb_first ? 0 : triplet_in_tti, triplet_text(want),
                       triplet_text(got)));
      end
      if (sb_first) begin
        if (delivered_reports <= tti_started) begin
          fail($sformatf("first triplet of delivered TTI %0d came before its E-DPCCH report", tti_started));
        end
        tti_started++;
        triplet_in_tti = 0;
      end
      triplet_in_tti++;
      if (sb_last) begin
        // The case puts the reset inside the pass, where the HARQ and symbol banks are busy
        if (sb_expect[sb_index][18]) begin
          fail($sformatf("delivered TTI %0d came out whole, so the core reset meant to end its pass missed it",
                         tti_finished));
        end
        if (tti_finished < MARK_DEPTH && mark_set[tti_finished]) begin
          if (cycle < mark_edge[tti_finished]) begin
            fail($sformatf("delivered TTI %0d ended before its MARK", tti_finished));
          end
          if (cycle - mark_edge[tti_finished] > drain_max) drain_max = cycle - mark_edge[tti_finished];
          $display("delivered TTI %0d: last triplet %0d cycles after its last half-chip", tti_finished,
                   cycle - mark_edge[tti_finished]);
          marks_done++;
        end
        tti_finished++;
      end
      sb_index++;
    end
    sb_stalled = sb_valid && !sb_ready;
    sb_stalled_word = got;

    // outputs between transfers
    if (outputs_low_prev) begin
      sb_held = '0;
      edpcch_held = '0;
    end
    if (!sb_valid && got !== sb_held) begin
      fail($sformatf("sb_data/first/last changed with sb_valid low: %s, expected the held %s",
                     triplet_text(got), triplet_text(sb_held)));
    end
    if (!edpcch_valid && edpcch_data !== edpcch_held) begin
      fail($sformatf("edpcch_data changed with edpcch_valid low: %s, expected the held %s",
                     edpcch_text(edpcch_data), edpcch_text(edpcch_held)));
    end
    if (sb_valid) sb_held = got;
    if (edpcch_valid) edpcch_held = edpcch_data;

    // E-DPCCH results
    if (edpcch_valid) begin
      if (edpcch_index >= edpcch_count) begin
        fail($sformatf("extra E-DPCCH result %0d (only %0d expected): %s", edpcch_index, edpcch_count,
                       edpcch_text(edpcch_data)));
      end
      if (edpcch_data !== edpcch_expect[edpcch_index][11:0]) begin
        fail($sformatf("E-DPCCH result %0d: expected %s, got %s", edpcch_index,
                       edpcch_text(edpcch_expect[edpcch_index][11:0]), edpcch_text(edpcch_data)));
      end
      if (!edpcch_data[11] && !edpcch_data[10]) delivered_reports++;
      edpcch_index++;
    end
  endtask

  // TTIS IN FLIGHT

  // The bench follows the TTI position counter from the samples that the block takes. A TTI is
  // in flight from its chip 0 to its chip 7,679, also across an early start marker, and every
  // E-DPCCH result must take the oldest chip-7,679 event of the last DECISION_LIMIT cycles that
  // no result has taken. Unprocessed TTIs leave their events untaken, so a second decision of
  // one TTI, or one at a chip event outside flight, finds none.
  bit tti_known = 1'b0;
  bit tti_in_flight = 1'b0;
  int tti_position = 0;
  longint unsigned tti_end_edges [$];
  int tti_ends_seen = 0;

  task automatic track_flight();
    if (core_in_reset || !core_accept_now) begin
      if (core_in_reset) begin
        tti_known = 1'b0;
        tti_in_flight = 1'b0;
        tti_end_edges.delete();
      end
      return;
    end

    if (edpcch_valid) begin
      while (tti_end_edges.size() != 0 && cycle - tti_end_edges[0] > DECISION_LIMIT) begin
        void'(tti_end_edges.pop_front());
      end
      if (tti_end_edges.size() == 0) begin
        fail($sformatf("E-DPCCH result %0d (%s) follows no chip 7,679 of a TTI in flight within %0d cycles: a TTI decided twice or decided outside flight",
                       edpcch_index, edpcch_text(edpcch_data), DECISION_LIMIT));
      end else begin
        void'(tti_end_edges.pop_front());
      end
    end

    if (smp_valid) begin
      if (smp_tti_start) begin
        tti_position = 0;
        tti_known = 1'b1;
      end else if (tti_known) begin
        tti_position = (tti_position + 1) % TTI_SAMPLES;
      end
      if (tti_known && tti_position == CHIP0_POSITION) begin
        tti_in_flight = 1'b1;
      end
      if (tti_known && tti_position == LAST_CHIP_POSITION && tti_in_flight) begin
        tti_in_flight = 1'b0;
        tti_end_edges.push_back(cycle);
        tti_ends_seen++;
      end
    end
  endtask

  task automatic step_player();
    logic [63:0] word;
    logic [3:0] op;
    longint unsigned target;
    bit waiting;
    waiting = 1'b0;
    while (player_state == PLAYER_ON && !waiting && !finished) begin
      word = stim[stim_index];
      op = word[63:60];
      case (op)
        OP_SAMPLE: begin
          target = last_sample_edge + 64'(word[47:40]);
          if (target > cycle + 1) begin
            waiting = 1'b1;
          end else begin
            smp_valid <= 1'b1;
            smp_data <= word[31:0];
            smp_tti_start <= word[32];
            smp_tti_num <= word[38:33];
            last_sample_edge = cycle + 1;
            smp_sent++;
            stim_index++;
          end
        end
        OP_RING: begin
          ring_queue.push_back(stim_ring_step(word, stim_index, cycle));
          ring_idle = 1'b0;
          stim_index++;
        end
        OP_CORE_RESET: begin
          request_core_reset(word[31:0], 1);
          stim_index++;
        end
        OP_RING_RESET: begin
          request_ring_reset(word[31:0], -1);
          stim_index++;
        end
        OP_READY: begin
          ready_mode = word[1:0];
          ready_return_set = (word[31:16] != 16'd0);
          ready_return_edge = cycle + 1 + 64'(word[31:16]);
          stim_index++;
        end
        // The sweeps are built while the case loads, which keeps their many wide temporaries out
        // of this per-cycle block.
        OP_SWEEP: begin
          sweep_running = word[7:0];
          if (word[7:0] == SWEEP_TABLE) begin
            foreach (table_sweep_steps[i]) ring_queue.push_back(table_sweep_steps[i]);
          end else begin
            foreach (register_sweep_steps[i]) ring_queue.push_back(register_sweep_steps[i]);
          end
          ring_idle = 1'b0;
          stim_index++;
        end
        OP_MARK: begin
          mark_edge[word[7:0]] = last_sample_edge;
          if (!mark_set[word[7:0]]) marks_total++;
          mark_set[word[7:0]] = 1'b1;
          stim_index++;
        end
        OP_END: begin
          player_state = PLAYER_DONE;
          stim_end_time = $realtime;
          $display("stimulus played: %0d samples by core cycle %0d", smp_sent, cycle);
        end
        default: fail($sformatf("stim word %0d: unknown op %0d", stim_index, op));
      endcase
    end
  endtask

  task automatic finish_run();
    if (marks_done != marks_total) begin
      fail($sformatf("%0d marked TTIs but only %0d of them delivered", marks_total, marks_done));
    end
    if (sb_valid) begin
      fail("sb_valid is still high at the end of the run");
    end
    if (!finished) begin
      $display("checked: %0d E-DPCCH results, %0d triplets (%0d more cut off by a core reset), %0d pass-through transfers, %0d ring steps (%0d refused, %0d lost in a ring reset)",
               edpcch_index, sb_index - sb_skipped, sb_skipped, cs_checked, ring_steps_done, refusals_total, ring_lost);
      $display("checked: %0d TTIs ended in flight for %0d E-DPCCH results", tti_ends_seen, edpcch_index);
      if (sweep_running != 0) begin
        $display("sweep %0d: %0d reads after a reset gave the new value and %0d the old one", sweep_running,
                 sweep_new_values, sweep_old_values);
      end
      if (marks_total > 0) begin
        $display("FIGURE drain_cycles %0d", drain_max);
      end
      $display("FIGURE cycles %0d", cycle);
      $display("FIGURE stim_start_ns %0d", longint'(stim_start_time));
      $display("FIGURE stim_end_ns %0d", longint'(stim_end_time));
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  always @(posedge core_clk) begin
    if (!finished) begin
      cycle++;
      core_samples = {core_samples[2:0], core_rst_n};
      core_was_in_reset = core_in_reset;
      core_in_reset = !core_samples[2] || !core_samples[3];
      core_accept_now = !core_was_in_reset && !core_in_reset;
      core_low_edges = core_rst_n ? 0 : core_low_edges + 1;

      if (core_checks_on) track_flight();
      if (core_checks_on) check_core_outputs();

      // what the pass-through sampled at this edge
      cs_valid2 = cs_valid1;
      cs_data2 = cs_data1;
      cs_accept2 = cs_accept1;
      cs_valid1 = cs_in_valid;
      cs_data1 = cs_in_data;
      cs_accept1 = core_accept_now;
      cs_reset_age = core_accept_now ? cs_reset_age + 1 : 0;
      cs_out_quiet = (cs_reset_age > 3);

      // Until the reset has been low for four edges at power-up, the outputs are unknown.
      if (core_low_edges >= 4) core_checks_on = 1'b1;
      outputs_low_prev = core_was_in_reset;

      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d cycles: stim word %0d of %0d, %0d of %0d E-DPCCH results, %0d of %0d triplets, %0d ring steps queued",
                       cycle, stim_index, stim_count, edpcch_index, edpcch_count, sb_index, sb_count,
                       ring_queue.size()));
      end

      // samples
      if (smp_valid) begin
        smp_valid <= 1'b0;
        smp_tti_start <= 1'b0;
      end
      step_player();

      // sb_ready
      if (player_state == PLAYER_DONE && quiet_running) ready_mode = 2'd0;
      if (ready_return_set && cycle + 1 >= ready_return_edge) begin
        ready_mode = 2'd0;
        ready_return_set = 1'b0;
      end
      case (ready_mode)
        2'd1: begin
          ready_random = xorshift(ready_random);
          sb_ready <= ready_random[7];
        end
        2'd2: sb_ready <= 1'b0;
        default: sb_ready <= 1'b1;
      endcase

      // pass-through traffic, back to back around core resets
      if (!core_rst_n || core_in_reset || core_reset_busy) cs_burst = 3;
      if (cs_burst > 0 || cs_countdown == 0) begin
        cs_random = xorshift(cs_random);
        cs_in_data[31:0] <= cs_random;
        cs_random = xorshift(cs_random);
        cs_in_data[63:32] <= cs_random;
        cs_random = xorshift(cs_random);
        cs_in_data[95:64] <= cs_random;
        cs_in_valid <= 1'b1;
        if (cs_burst > 0) begin
          cs_burst--;
        end
        cs_countdown = 17 + int'(cs_random[11:8]) % 9;
      end else begin
        cs_in_valid <= 1'b0;
        cs_countdown--;
      end

      // end of the run
      if (player_state == PLAYER_DONE && ring_idle && ring_queue.size() == 0
          && sb_all_out() && edpcch_index == edpcch_count && !core_reset_busy
          && !ring_reset_busy) begin
        if (!quiet_running) begin
          quiet_running = 1'b1;
          quiet_start = cycle;
        end else if (cycle - quiet_start >= QUIET_CYCLES) begin
          finish_run();
        end
      end
    end
  end

  // RING CLOCK

  bit ring_sync1 = 1'b0;
  bit ring_sync2 = 1'b0;
  bit ring_accept_prev = 1'b0;
  bit ring_accept_now = 1'b0;
  bit ring_accept_next = 1'b0;
  logic [7:0] return_bytes [0:5];
  int return_count = 0;
  bit return_ready = 1'b0;
  longint unsigned return_edge = 0;
  logic [2:0] ring_state = RING_IDLE;
  ring_step_t ring_step;
  bit last_frame_refused = 1'b0;
  int ring_byte = 0;
  longint unsigned ring_last_in = 0;
  longint unsigned ring_wait_start = 0;

  initial begin
    for (int i = 0; i < 6; i++) return_bytes[i] = '0;
    ring_step = '0;
  end

  function automatic logic [7:0] frame_byte(input ring_step_t step, input int index);
    case (index)
      0: return step.header;
      1: return step.address;
      2: return step.data[7:0];
      3: return step.data[15:8];
      4: return step.data[23:16];
      default: return step.data[31:24];
    endcase
  endfunction

  function automatic string step_name(input ring_step_t step);
    if (step.origin == ORIGIN_STIM) return $sformatf("ring frame of stim word %0d", step.source);
    if (step.origin == ORIGIN_SWEEP) return $sformatf("ring step %0d of sweep %0d", step.source, sweep_running);
    return $sformatf("ring preamble step %0d", step.source);
  endfunction

  task automatic check_return();
    logic [31:0] data;
    logic [7:0] header_mask;
    bit data_good;
    bit alternative_allowed;
    string refused_text;
    string alternative_text;

    data = {return_bytes[5], return_bytes[4], return_bytes[3], return_bytes[2]};
    if (return_edge - ring_last_in > RING_RETURN_LIMIT) begin
      fail($sformatf("%s came back %0d ring cycles after its last byte, more than %0d",
                     step_name(ring_step), return_edge - ring_last_in, RING_RETURN_LIMIT));
    end
    if (return_bytes[0][3] === 1'b1 && ring_step.header[3] == 1'b0) begin
      refusals_total++;
      if (refusals_seen < 255) refusals_seen++;
    end
    if (!ring_step.checked) return;

    // a frame that the reset met before it came back may be refused
    header_mask = 8'hFF;
    if (ring_step.refused_either && core_reset_fell) header_mask[3] = 1'b0;
    if (ring_step.refused_either) last_frame_refused = (return_bytes[0][3] === 1'b1);

    alternative_allowed = (ring_step.alternative_when == ALTERNATIVE_ALWAYS)
                          || (ring_step.alternative_when == ALTERNATIVE_IF_REFUSED && last_frame_refused);
    data_good = !$isunknown(data & ring_step.return_mask)
                && (((data ^ ring_step.return_data) & ring_step.return_mask) == 0
                    || (alternative_allowed && ((data ^ ring_step.alternative) & ring_step.return_mask) == 0));

    if (ring_step.alternative_when != ALTERNATIVE_NEVER && data_good) begin
      if (((data ^ ring_step.return_data) & ring_step.return_mask) == 0) sweep_new_values++;
      else sweep_old_values++;
    end

    if (((return_bytes[0] ^ ring_step.return_header) & header_mask) != 0 || $isunknown(return_bytes[0])
        || return_bytes[1] !== ring_step.address || !data_good) begin
      refused_text = "";
      if (!header_mask[3]) refused_text = " refused or not";
      alternative_text = "";
      if (alternative_allowed) alternative_text = $sformatf(" or %08h", ring_step.alternative);
      fail($sformatf("%s (header %02h address %02h data %08h): expected header %02h%s address %02h data %08h%s under mask %08h, got header %02h address %02h data %08h",
                     step_name(ring_step), ring_step.header, ring_step.address, ring_step.data,
                     ring_step.return_header, refused_text, ring_step.address, ring_step.return_data,
                     alternative_text, ring_step.return_mask, return_bytes[0], return_bytes[1], data));
    end
  endtask

  task automatic start_frame_reset();
    $display("note: at %0.3f ns %s starts a %s reset of %0d cycles, %0d core edges after byte %0d",
             $realtime, step_name(ring_step), (ring_step.reset_kind == RESET_CORE) ? "core" : "ring",
             ring_step.reset_length, ring_step.reset_delay, ring_step.reset_byte);
    if (ring_step.reset_kind == RESET_CORE) begin
      request_core_reset(int'(ring_step.reset_length), int'(ring_step.reset_delay));
    end else begin
      request_ring_reset(int'(ring_step.reset_length), int'(ring_step.reset_delay));
    end
  endtask

  task automatic next_ring_step();
    ring_steps_done++;
    ring_state = RING_IDLE;
  endtask

  always @(posedge ring_clk) begin
    if (!finished) begin
      ring_cycle++;
      ring_accept_now = ring_rst_n && ring_sync2;

      // frames coming back
      return_ready = 1'b0;
      if (ring_checks_on) begin
        if ($isunknown(ring_out_valid)) begin
          fail("ring_out_valid is unknown after reset");
        end
        if (!ring_accept_prev) begin
          if (ring_out_valid) fail("ring_out_valid high after a ring_clk edge in reset");
          return_count = 0;
        end else if (ring_out_valid) begin
          return_bytes[return_count] = ring_out_data;
          return_count++;
          if (return_count == 6) begin
            return_ready = 1'b1;
            return_edge = ring_cycle - 1;
            return_count = 0;
          end
        end else if (return_count != 0) begin
          fail($sformatf("a frame on ring_out broke off after %0d bytes", return_count));
        end
      end

      if (!ring_rst_n) begin
        ring_sync1 = 1'b0;
        ring_sync2 = 1'b0;
        ring_checks_on = 1'b1;
      end else begin
        ring_sync2 = ring_sync1;
        ring_sync1 = 1'b1;
      end
      ring_accept_next = ring_rst_n && ring_sync2;
      ring_accept_prev = ring_accept_now;

      if (return_ready && ring_state != RING_RETURN) begin
        fail($sformatf("unexpected frame on ring_out: %02h %02h %02h %02h %02h %02h", return_bytes[0],
                       return_bytes[1], return_bytes[2], return_bytes[3], return_bytes[4], return_bytes[5]));
      end

      case (ring_state)
        RING_IDLE: begin
          if (ring_queue.size() != 0) begin
            ring_step = ring_queue[0];
            case (ring_step.kind)
              STEP_FRAME, STEP_PARTIAL: begin
                if (ring_accept_next && !ring_reset_busy && cycle >= ring_step.not_before) begin
                  void'(ring_queue.pop_front());
                  if (ring_step.expect_refusals) ring_step.return_data = {16'd0, 8'(refusals_seen), 8'd0};
                  core_reset_fell = 1'b0;
                  ring_in_valid <= 1'b1;
                  ring_in_data <= frame_byte(ring_step, 0);
                  ring_byte = 1;
                  ring_state = RING_SEND;
                end
              end
              STEP_INTO_RESET: begin
                if (!ring_rst_n) begin
                  void'(ring_queue.pop_front());
                  ring_in_valid <= 1'b1;
                  ring_in_data <= frame_byte(ring_step, 0);
                  ring_byte = 1;
                  ring_state = RING_SEND;
                end
              end
              STEP_CORE_RESET: begin
                void'(ring_queue.pop_front());
                // three edges of notice, so that the pass-through carries a transfer when the reset asserts
                request_core_reset(ring_step.count, 3);
                next_ring_step();
              end
              STEP_RING_RESET: begin
                void'(ring_queue.pop_front());
                request_ring_reset(ring_step.count, -1);
                next_ring_step();
              end
              STEP_WAIT: begin
                void'(ring_queue.pop_front());
                ring_wait_start = ring_cycle;
                ring_state = RING_WAIT;
              end
              STEP_WAIT_CORE: begin
                void'(ring_queue.pop_front());
                ring_state = RING_WAIT_CORE;
              end
              default: fail("bad ring step");
            endcase
          end
        end

        RING_SEND: begin
          if (!ring_accept_now && ring_step.kind == STEP_FRAME) begin
            ring_in_valid <= 1'b0;
            ring_lost++;
            $display("note: %s lost in a ring reset while it was sent", step_name(ring_step));
            next_ring_step();
          end else begin
            if (ring_step.reset_kind != RESET_NONE && ring_byte == int'(ring_step.reset_byte) + 1) begin
              start_frame_reset();
            end
            if (ring_byte < ring_step.count) begin
              ring_in_data <= frame_byte(ring_step, ring_byte);
              ring_byte++;
            end else begin
              ring_in_valid <= 1'b0;
              ring_last_in = ring_cycle;
              if (ring_step.kind == STEP_FRAME) ring_state = RING_RETURN;
              else if (ring_step.kind == STEP_PARTIAL) ring_state = RING_QUIET;
              else next_ring_step();
            end
          end
        end

        RING_RETURN: begin
          if (return_ready) begin
            check_return();
            next_ring_step();
          end else if (!ring_accept_now) begin
            ring_lost++;
            $display("note: %s lost in a ring reset before it came back", step_name(ring_step));
            next_ring_step();
          end else if (ring_cycle - ring_last_in > RING_RETURN_LIMIT) begin
            fail($sformatf("%s did not come back within %0d ring cycles", step_name(ring_step),
                           RING_RETURN_LIMIT));
          end
        end

        RING_QUIET: begin
          if (ring_cycle - ring_last_in > RING_QUIET_CYCLES) next_ring_step();
        end

        RING_WAIT: begin
          if (ring_cycle - ring_wait_start >= 64'(ring_step.count)) next_ring_step();
        end

        RING_WAIT_CORE: begin
          if (core_in_reset || core_reset_busy) begin
            ring_wait_start = ring_cycle;
          end else if (ring_cycle - ring_wait_start >= 64'(ring_step.count)) begin
            next_ring_step();
          end
        end

        default: fail("bad ring state");
      endcase

      ring_idle = (ring_state == RING_IDLE) && (ring_queue.size() == 0);
    end
  end

endmodule
