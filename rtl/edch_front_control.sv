// Chip events, TTI bookkeeping and the weighting sequence shared by the fingers.
module edch_front_control #(
  parameter int NUM_FINGERS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_strobe,
  input  logic        chip_event,
  input  logic [12:0] chip_index,
  input  logic [5:0]  tti_num,
  input  logic        code_valid,
  input  logic        early_start,
  input  logic        front_on,
  input  logic [1:0]  cfg_code_set_max,
  input  logic [3:0]  cfg_est_shift,
  input  logic        be_bank_free,
  input  logic        tti_done,

  output logic        chip_go,             // one cycle per chip event
  output logic        chip_zero,
  output logic        chip_even,
  output logic        slot_boundary,
  output logic [2:0]  subframe,

  output logic        weight_update,       // first pair of a slot
  output logic        accumulate,
  output logic        symbol_first,
  output logic        symbol_second_half,
  output logic        pilot_update,
  output logic        pilot_negative,
  output logic        estimate_shift,
  output logic        estimate_round,
  output logic        term_load,
  output logic [2:0]  term_operand,        // Re A, Im A, Re B, Im B, Re E, Im E
  output logic        term_weight_im,
  output logic        mac_first,
  output logic        mac_second,
  output logic        mac_subtract,

  output logic        result_valid,
  output logic [2:0]  result_kind,         // position 0..3, 4 for the E-DPCCH
  output logic [3:0]  pair_lane,
  output logic [8:0]  pair_word,
  output logic        pair_last,
  output logic [5:0]  pair_tti_num,
  output logic [1:0]  pair_code_set,
  output logic        tti_written,

  output logic        tti_processed,
  output logic        fe_tti_open,
  output logic        busy
);

  localparam int         SLOTS      = (NUM_FINGERS + 1) / 2;
  localparam logic [3:0] TERM_START = 4'(3 + SLOTS);
  localparam logic [2:0] KIND_EC    = 3'd4;

  // CHIP DECODE
  logic       strobe_delayed;
  logic       chip_clk;
  logic [4:0] symbol;
  logic [1:0] slot_decode;
  logic [3:0] symbol_in_slot_decode;
  logic [1:0] chip_slot;
  logic [3:0] chip_symbol_in_slot;
  logic       chip_slot_first_pair;
  logic       chip_symbol_first;
  logic       chip_symbol_last;
  logic       chip_second_half;
  logic       chip_tti_first_pair;
  logic       chip_tti_last;

  assign symbol = chip_index[12:8];

  always_comb begin
    if (symbol >= 5'd20) begin
      slot_decode           = 2'd2;
      symbol_in_slot_decode = 4'(symbol - 5'd20);
    end else if (symbol >= 5'd10) begin
      slot_decode           = 2'd1;
      symbol_in_slot_decode = 4'(symbol - 5'd10);
    end else begin
      slot_decode           = 2'd0;
      symbol_in_slot_decode = symbol[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delayed <= 1'b0;
      chip_go        <= 1'b0;
    end else begin
      strobe_delayed <= sample_strobe;
      chip_go        <= strobe_delayed & chip_event;
    end
  end

  edch_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (strobe_delayed & chip_event),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_zero            <= 1'b0;
      chip_even            <= 1'b0;
      slot_boundary        <= 1'b0;
      subframe             <= 3'd0;
      chip_slot            <= 2'd0;
      chip_symbol_in_slot  <= 4'd0;
      chip_slot_first_pair <= 1'b0;
      chip_symbol_first    <= 1'b0;
      chip_symbol_last     <= 1'b0;
      chip_second_half     <= 1'b0;
      chip_tti_first_pair  <= 1'b0;
      chip_tti_last        <= 1'b0;
    end else begin
      chip_zero            <= chip_index == 13'd0;
      chip_even            <= ~chip_index[0];
      slot_boundary        <= (chip_index[7:0] == 8'd0) & (symbol_in_slot_decode == 4'd0);
      subframe             <= 3'(tti_num % 6'd5);
      chip_slot            <= slot_decode;
      chip_symbol_in_slot  <= symbol_in_slot_decode;
      chip_slot_first_pair <= ((chip_index[7:0] == 8'd1) & (symbol_in_slot_decode == 4'd0)) | ((chip_index == 13'd0) & early_start);
      chip_symbol_first    <= chip_index[7:1] == 7'd0;
      chip_symbol_last     <= chip_index[7:1] == 7'd127;
      chip_second_half     <= chip_index[7];
      chip_tti_first_pair  <= chip_index == 13'd1;
      chip_tti_last        <= chip_index == 13'd7679;
    end
  end

  // TTI
  logic       tti_clk;
  logic       processed_now;
  logic [1:0] tti_code_set;
  logic [5:0] tti_number;
  logic [2:0] tti_subframe;

  assign processed_now = code_valid & front_on;

  edch_clock_gate u_tti_gate (
    .clk         (clk),
    .enable      (chip_go & chip_zero),
    .test_enable (scan_en),
    .gated_clk   (tti_clk)
  );

  always_ff @(posedge tti_clk or negedge rst_n) begin
    if (!rst_n) begin
      tti_processed <= 1'b0;
      tti_code_set  <= 2'd0;
      tti_number    <= 6'd0;
      tti_subframe  <= 3'd0;
    end else begin
      tti_processed <= processed_now;
      tti_code_set  <= cfg_code_set_max;
      tti_number    <= tti_num;
      tti_subframe  <= subframe;
    end
  end

  // BANK HANDSHAKE
  // A TTI is opened only after the previous one has signalled done, so that the
  // back end never has two banks filling at once.
  logic open_pending;
  logic done_pending;
  logic pair_go;

  assign pair_go = chip_go & ~chip_even & tti_processed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pending <= 1'b0;
      fe_tti_open  <= 1'b0;
      tti_written  <= 1'b0;
      done_pending <= 1'b0;
    end else begin
      if (chip_go & chip_zero & processed_now) begin
        open_pending <= 1'b1;
      end else if (open_pending & ~done_pending) begin
        open_pending <= 1'b0;
      end
      fe_tti_open <= open_pending & ~done_pending;
      if (fe_tti_open) begin
        tti_written <= be_bank_free;
      end
      if (pair_go & chip_tti_last) begin
        done_pending <= 1'b1;
      end else if (tti_done) begin
        done_pending <= 1'b0;
      end
    end
  end

  // PAIR
  logic       pair_clk;
  logic       pair_symbol_end;
  logic       pair_pilot;
  logic [3:0] slot_in_frame;
  logic [7:0] pilot_word;
  logic [2:0] pilot_index;

  assign slot_in_frame = 4'(3 * tti_subframe) + 4'(chip_slot);
  assign pilot_index   = 3'(chip_symbol_in_slot - 4'd1);

  always_comb begin
    case (slot_in_frame)
      4'd0:    pilot_word = 8'h1F;
      4'd1:    pilot_word = 8'h19;
      4'd2:    pilot_word = 8'h2D;
      4'd3:    pilot_word = 8'h09;
      4'd4:    pilot_word = 8'h2B;
      4'd5:    pilot_word = 8'h1F;
      4'd6:    pilot_word = 8'h0F;
      4'd7:    pilot_word = 8'h0B;
      4'd8:    pilot_word = 8'h1D;
      4'd9:    pilot_word = 8'h3F;
      4'd10:   pilot_word = 8'h2D;
      4'd11:   pilot_word = 8'h3B;
      4'd12:   pilot_word = 8'h0B;
      4'd13:   pilot_word = 8'h39;
      default: pilot_word = 8'h39;
    endcase
  end

  edch_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_go),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // The pilot of symbol k of a slot enters the estimate at the first pair of symbol k+1.
  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_code_set      <= 2'd0;
      pair_symbol_end    <= 1'b0;
      pair_pilot         <= 1'b0;
      pilot_negative     <= 1'b0;
      symbol_first       <= 1'b0;
      symbol_second_half <= 1'b0;
      pair_last          <= 1'b0;
      pair_tti_num       <= 6'd0;
      pair_lane          <= 4'd0;
      pair_word          <= 9'd0;
    end else begin
      pair_code_set      <= tti_code_set;
      pair_symbol_end    <= chip_symbol_last;
      pair_pilot         <= chip_symbol_first & (chip_symbol_in_slot >= 4'd1) & (chip_symbol_in_slot <= 4'd6);
      pilot_negative     <= pilot_word[pilot_index];
      symbol_first       <= chip_symbol_first;
      symbol_second_half <= chip_second_half;
      pair_last          <= chip_tti_last;
      pair_tti_num       <= tti_number;
      if (chip_tti_first_pair) begin
        pair_lane <= 4'd0;
        pair_word <= 9'd0;
      end else if (pair_lane == 4'd9) begin
        pair_lane <= 4'd0;
        pair_word <= pair_word + 9'd1;
      end else begin
        pair_lane <= pair_lane + 4'd1;
      end
    end
  end

  // After an early start marker the weight update also runs at chip 0, which
  // clears every finger's pilot sums, so slot 0 is weighted with a zero estimate.
  // The last terms of the previous pair have loaded their weights by then.
  assign weight_update = chip_go & chip_slot_first_pair;

  // TERM SEQUENCE
  // Every finger loads the same operands in the same cycle, so the combiner adds
  // aligned results. Terms start once the last read slot has been captured.
  logic       sequence_clk;
  logic       sequence_busy;
  logic [3:0] wait_count;
  logic       term_active;
  logic [3:0] term_index;
  logic [3:0] shift_remaining;
  logic [2:0] mac_kind;
  logic [2:0] position_count;
  logic [3:0] term_last;
  logic [2:0] term_pair;
  logic       term_ec;
  logic [1:0] term_position;
  logic [2:0] term_kind;
  logic [1:0] term_source;
  logic       term_odd;
  logic       term_subtract;
  logic       shift_start;

  always_comb begin
    case (pair_code_set)
      2'd0:    position_count = 3'd1;
      2'd1:    position_count = 3'd2;
      default: position_count = 3'd4;
    endcase
  end

  assign term_last      = 4'({position_count, 1'b0} + (pair_symbol_end ? 4'd2 : 4'd0) - 4'd1);
  assign term_pair      = term_index[3:1];
  assign term_ec        = term_pair >= position_count;
  assign term_position  = pair_code_set[1] ? term_pair[1:0] : 2'd2 + term_pair[1:0];
  assign term_kind      = term_ec ? KIND_EC : {1'b0, term_position};
  assign term_source    = term_ec ? 2'd2 : {1'b0, term_position[1]};
  assign term_odd       = ~term_ec & term_position[0];
  assign term_subtract  = term_index[0] & term_odd;
  assign term_operand   = {term_source, term_odd ^ term_index[0]};
  assign term_weight_im = term_index[0];
  assign term_load      = term_active;
  assign accumulate     = term_active & (term_index == 4'd0);
  assign pilot_update   = accumulate & pair_pilot;
  assign estimate_shift = shift_remaining != 4'd0;
  assign shift_start    = pair_go & chip_symbol_first & (chip_symbol_in_slot == 4'd7);

  assign sequence_busy = (wait_count != 4'd0) | term_active | mac_first | mac_second | result_valid | estimate_shift;

  edch_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (pair_go | sequence_busy),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count      <= 4'd0;
      term_active     <= 1'b0;
      term_index      <= 4'd0;
      mac_first       <= 1'b0;
      mac_second      <= 1'b0;
      mac_subtract    <= 1'b0;
      mac_kind        <= 3'd0;
      result_valid    <= 1'b0;
      result_kind     <= 3'd0;
      shift_remaining <= 4'd0;
      estimate_round  <= 1'b1;
    end else begin
      if (pair_go) begin
        wait_count <= TERM_START;
      end else if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end

      if (wait_count == 4'd1) begin
        term_active <= 1'b1;
        term_index  <= 4'd0;
      end else if (term_active) begin
        term_active <= term_index != term_last;
        term_index  <= term_index + 4'd1;
      end

      mac_first    <= term_active & ~term_index[0];
      mac_second   <= term_active & term_index[0];
      mac_subtract <= term_active & term_subtract;
      mac_kind     <= term_kind;
      result_valid <= mac_second;
      result_kind  <= mac_kind;

      // The estimate is divided by 2^(EST_SHIFT-1) here and rounded at the slot boundary.
      if (shift_start) begin
        shift_remaining <= (cfg_est_shift == 4'd0) ? 4'd0 : cfg_est_shift - 4'd1;
        estimate_round  <= cfg_est_shift != 4'd0;
      end else if (shift_remaining != 4'd0) begin
        shift_remaining <= shift_remaining - 4'd1;
      end
    end
  end

  assign busy = strobe_delayed | chip_go | open_pending | fe_tti_open | done_pending | sequence_busy;

endmodule
