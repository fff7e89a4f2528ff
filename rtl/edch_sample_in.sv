// Antenna sample port, TTI position counter and delay-line window state.
module edch_sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        smp_tti_start,
  input  logic [5:0]  smp_tti_num,

  input  logic        front_on,        // some finger enabled
  input  logic        front_run,       // front end clock running

  output logic        sample_strobe,   // registered smp_valid
  output logic        sample_written,  // the sample goes into the delay line
  output logic [31:0] sample_data,
  output logic [6:0]  position,        // TTI position modulo 128
  output logic        chip_event,
  output logic [12:0] chip_index,
  output logic [5:0]  tti_num,
  output logic        code_valid,
  output logic        chip0_pulse,     // chip 0 of every numbered TTI, front end on or off
  output logic        chip0_processed,
  output logic        early_start,     // the TTI began at an early start marker
  output logic        cut_ended        // cut of the TTI whose chip 7,679 came last
);

  localparam logic [13:0] LAST_POSITION = 14'd15359;

  // PORT REGISTERS
  logic       port_clk;
  logic       data_clk;
  logic       start_q;
  logic [5:0] num_q;
  logic       front_on_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
    end else begin
      sample_strobe <= smp_valid;
    end
  end

  edch_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q        <= 1'b0;
      num_q          <= 6'd0;
      front_on_q     <= 1'b0;
      sample_written <= 1'b0;
    end else begin
      start_q        <= smp_tti_start;
      num_q          <= smp_tti_num;
      front_on_q     <= front_on;
      sample_written <= front_run;
    end
  end

  edch_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (smp_valid & front_run),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sample_data <= smp_data;
  end

  // TTI POSITION
  logic        count_clk;
  logic [13:0] tti_position;
  logic        tti_known;
  logic        chips_started;           // a TTI is in flight
  logic        cut_flight;              // the TTI in flight was cut
  logic [7:0]  window_count;

  logic [13:0] position_next;
  logic [5:0]  num_next;
  logic        known_next;
  logic        started_next;
  logic        event_next;
  logic        chip_zero_next;
  logic        flight_end_next;
  logic        at_last;
  logic        early_marker;
  logic [12:0] pair_position;
  logic [12:0] index_next;
  logic [7:0]  window_next;

  edch_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (sample_strobe),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  assign at_last      = tti_position == LAST_POSITION;
  assign early_marker = start_q & ~at_last;

  always_comb begin
    position_next = tti_position + 14'd1;
    num_next      = tti_num;
    known_next    = tti_known;
    if (start_q) begin
      position_next = 14'd0;
      num_next      = num_q;
      known_next    = 1'b1;
    end else if (at_last) begin
      position_next = 14'd0;
      num_next      = (tti_num == 6'd39) ? 6'd0 : tti_num + 6'd1;
    end
  end

  // Chip n of a sample at odd position p is (p - 127) / 2, taken modulo the
  // 7,680 chips of a TTI.
  assign pair_position  = position_next[13:1];
  assign index_next     = (pair_position >= 13'd63) ? pair_position - 13'd63 : pair_position + 13'd7617;
  assign chip_zero_next = known_next & (position_next == 14'd127);

  // A TTI is in flight from its chip 0 to its chip 7,679, at position 125 of the
  // next count. Positions below 127 give chip events only while one is in flight,
  // so an early marker after chip 7,679 never despreads that TTI again. The chip
  // index register holds 7,679 at positions 124 and 125, so the end is taken from
  // it and the low position bit, which a metal-only change can reach in place of
  // a 14-bit compare.
  assign flight_end_next = ~start_q & ~tti_position[0] & (chip_index == 13'd7679);
  assign started_next    = (chips_started | chip_zero_next) & ~flight_end_next;
  assign event_next      = known_next & position_next[0] & ((position_next >= 14'd127) | chips_started);

  // WINDOW
  always_comb begin
    window_next = window_count + 8'd1;
    if (!front_on_q) begin
      window_next = 8'd0;
    end else if (window_count[7]) begin
      window_next = window_count;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      tti_position  <= 14'd0;
      tti_num       <= 6'd0;
      tti_known     <= 1'b0;
      chips_started <= 1'b0;
      cut_flight    <= 1'b0;
      cut_ended     <= 1'b0;
      early_start   <= 1'b0;
      chip_event    <= 1'b0;
      chip_index    <= 13'd0;
      window_count  <= 8'd0;
      code_valid    <= 1'b0;
    end else begin
      tti_position  <= position_next;
      tti_num       <= num_next;
      tti_known     <= known_next;
      chips_started <= started_next;
      chip_event    <= event_next;
      chip_index    <= index_next;
      window_count  <= window_next;
      if (!front_on_q) begin
        code_valid <= 1'b0;
      end else if (chip_zero_next) begin
        code_valid <= window_next[7];
      end

      // The cut of a TTI moves on at its chip 7,679, so that it waits there for
      // the hand-over while the next TTI may already be in flight.
      if (early_marker) begin
        cut_flight <= chips_started;
      end else if (chip_zero_next) begin
        cut_flight <= 1'b0;
      end
      if (flight_end_next) begin
        cut_ended <= cut_flight;
      end
      if (at_last) begin
        early_start <= 1'b0;
      end else if (start_q) begin
        early_start <= 1'b1;
      end
    end
  end

  assign position = tti_position[6:0];

  // CHIP 0 OF EVERY TTI
  // The processed flag is sampled two cycles after the count edge, at the edge where
  // the front end decides the TTI and the fingers take their slot configuration.
  logic       chip0_clk;
  logic       chip0_now;
  logic [1:0] chip0_delay;

  assign chip0_now = sample_strobe & chip_zero_next;

  edch_clock_gate u_chip0_gate (
    .clk         (clk),
    .enable      (chip0_now | (|chip0_delay) | chip0_pulse),
    .test_enable (scan_en),
    .gated_clk   (chip0_clk)
  );

  always_ff @(posedge chip0_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip0_delay     <= 2'd0;
      chip0_pulse     <= 1'b0;
      chip0_processed <= 1'b0;
    end else begin
      chip0_delay <= {chip0_delay[0], chip0_now};
      chip0_pulse <= chip0_delay[1];
      if (chip0_delay[1]) begin
        chip0_processed <= code_valid & front_on;
      end
    end
  end

endmodule
