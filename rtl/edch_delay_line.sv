// Delay-line writes and the finger read slots of each chip event.
module edch_delay_line #(
  parameter int NUM_FINGERS = 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     memory_enable,

  input  logic                     sample_strobe,
  input  logic                     sample_written,
  input  logic [31:0]              sample_data,
  input  logic [6:0]               position,
  input  logic                     chip_go,

  input  logic [NUM_FINGERS-1:0]   finger_enable,    // effective configuration
  input  logic [NUM_FINGERS-1:0]   finger_antenna,
  input  logic [7*NUM_FINGERS-1:0] finger_delay,

  output logic [15:0]              read_data_a,      // even fingers
  output logic [15:0]              read_data_b,      // odd fingers
  output logic [NUM_FINGERS-1:0]   read_valid,
  output logic                     busy
);

  localparam int SLOTS  = (NUM_FINGERS + 1) / 2;
  localparam int PADDED = 2 * SLOTS;

  localparam logic [3:0] IDLE        = 4'd0;
  localparam logic [3:0] WRITE_FIRST = 4'd1;
  localparam logic [3:0] WRITE_LAST  = 4'd2;
  localparam logic [3:0] READ_FIRST  = 4'd3;
  localparam logic [3:0] READ_LAST   = 4'(2 + SLOTS);

  // SEQUENCE
  logic                   sequence_clk;
  logic                   write_clk;
  logic                   start;
  logic [3:0]             step;
  logic [3:0]             step_next;
  logic                   a_enable;
  logic                   a_write;
  logic [7:0]             a_address;
  logic [15:0]            a_write_data;
  logic                   b_enable;
  logic [7:0]             b_address;
  logic [NUM_FINGERS-1:0] issued;
  logic [NUM_FINGERS-1:0] in_flight;

  assign start = sample_strobe & sample_written;
  assign busy  = (step != IDLE) | a_enable | b_enable | (|issued) | (|in_flight) | (|read_valid);

  // READ SLOTS
  // Slot s reads finger 2s on port A and finger 2s+1 on port B. The reads end
  // with the last slot that holds an enabled finger. The first slot always runs,
  // because a slot boundary changes the fingers' configuration at its start.
  logic [SLOTS-1:0]    slot_used;
  logic                last_slot;
  logic [PADDED-1:0]   enable_padded;
  logic [PADDED-1:0]   antenna_padded;
  logic [7*PADDED-1:0] delay_padded;
  logic                slot_enable_a;
  logic                slot_enable_b;
  logic                slot_antenna_a;
  logic                slot_antenna_b;
  logic [6:0]          slot_delay_a;
  logic [6:0]          slot_delay_b;
  logic [6:0]          oldest;

  assign enable_padded  = PADDED'(finger_enable);
  assign antenna_padded = PADDED'(finger_antenna);
  assign delay_padded   = (7 * PADDED)'(finger_delay);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_used[slot] = enable_padded[2*slot] | enable_padded[2*slot+1];
    end
  end

  always_comb begin
    last_slot = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (step == 4'(READ_FIRST + slot)) begin
        last_slot = (slot_used >> (slot + 1)) == '0;
      end
    end
  end

  always_comb begin
    step_next = step + 4'd1;
    if (step == IDLE) begin
      step_next = start ? WRITE_FIRST : IDLE;
    end else if (step == WRITE_LAST) begin
      step_next = chip_go ? READ_FIRST : IDLE;
    end else if (last_slot) begin
      step_next = IDLE;
    end
  end

  always_comb begin
    slot_enable_a  = 1'b0;
    slot_enable_b  = 1'b0;
    slot_antenna_a = 1'b0;
    slot_antenna_b = 1'b0;
    slot_delay_a   = 7'd0;
    slot_delay_b   = 7'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (step == 4'(READ_FIRST + slot)) begin
        slot_enable_a  = enable_padded[2*slot];
        slot_enable_b  = enable_padded[2*slot+1];
        slot_antenna_a = antenna_padded[2*slot];
        slot_antenna_b = antenna_padded[2*slot+1];
        slot_delay_a   = delay_padded[14*slot +: 7];
        slot_delay_b   = delay_padded[14*slot+7 +: 7];
      end
    end
  end

  // The window holds positions p-127 .. p, so delay d reads position p+1+d modulo 128
  assign oldest = position + 7'd1;

  // SRAM REQUESTS
  edch_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (start | (step != IDLE) | a_enable | b_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= IDLE;
      a_enable  <= 1'b0;
      a_write   <= 1'b0;
      a_address <= 8'd0;
      b_enable  <= 1'b0;
      b_address <= 8'd0;
    end else begin
      step <= step_next;
      if (step == WRITE_FIRST) begin
        a_enable  <= 1'b1;
        a_write   <= 1'b1;
        a_address <= {1'b0, position};
      end else if (step == WRITE_LAST) begin
        a_enable  <= 1'b1;
        a_write   <= 1'b1;
        a_address <= {1'b1, position};
      end else begin
        a_enable  <= slot_enable_a;
        a_write   <= 1'b0;
        a_address <= {slot_antenna_a, oldest + slot_delay_a};
      end
      b_enable  <= slot_enable_b;
      b_address <= {slot_antenna_b, oldest + slot_delay_b};
    end
  end

  // READ VALID PIPELINE
  logic read_clk;

  edch_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((step >= READ_FIRST) | (|issued) | (|in_flight) | (|read_valid)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued     <= '0;
      in_flight  <= '0;
      read_valid <= '0;
    end else begin
      in_flight  <= issued;
      read_valid <= in_flight;
      for (int finger = 0; finger < NUM_FINGERS; finger++) begin
        issued[finger] <= (step == 4'(READ_FIRST + finger / 2)) & finger_enable[finger];
      end
    end
  end

  edch_clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((step == WRITE_FIRST) | (step == WRITE_LAST)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    a_write_data <= (step == WRITE_FIRST) ? sample_data[15:0] : sample_data[31:16];
  end

  // SRAM
  edch_sram_delay u_delay_line (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .memory_enable (memory_enable),
    .a_enable     (a_enable),
    .a_write      (a_write),
    .a_address    (a_address),
    .a_write_data (a_write_data),
    .b_enable     (b_enable),
    .b_address    (b_address),
    .a_read_data  (read_data_a),
    .b_read_data  (read_data_b)
  );

endmodule
