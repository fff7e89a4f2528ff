// Finger combining, symbol rounding and packing, and the E-DPCCH soft values.
module edch_combiner #(
  parameter int NUM_FINGERS = 10
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [14*NUM_FINGERS-1:0] finger_out,
  input  logic                      result_valid,
  input  logic [2:0]                result_kind,     // position 0..3, 4 for the E-DPCCH
  input  logic [3:0]                pair_lane,
  input  logic [8:0]                pair_word,
  input  logic                      pair_last,
  input  logic [5:0]                pair_tti_num,
  input  logic [1:0]                pair_code_set,
  input  logic                      tti_written,
  input  logic [3:0]                cfg_sym_shift,
  input  logic [3:0]                cfg_ec_shift,

  output logic                      fe_sym_we,
  output logic [10:0]               fe_sym_addr,
  output logic [59:0]               fe_sym_wdata,
  output logic                      fe_tti_done,
  output logic [5:0]                fe_tti_num,
  output logic                      fe_tti_written,
  output logic [1:0]                fe_tti_code_set,
  output logic [239:0]              fe_ec_soft,
  output logic                      busy
);

  localparam int         PAIRS   = (NUM_FINGERS + 1) / 2;
  localparam int         PADDED  = 2 * PAIRS;
  localparam logic [2:0] KIND_EC = 3'd4;

  // STAGE CONTROL
  logic       control_clk;
  logic       sum_valid;
  logic [2:0] sum_kind;
  logic       total_valid;
  logic [2:0] total_kind;
  logic       rounded_valid;
  logic [2:0] rounded_kind;
  logic [3:0] rounded_shift;
  logic       symbol_word;
  logic       ec_value;
  logic       tti_end;

  assign busy = result_valid | sum_valid | total_valid | rounded_valid | fe_sym_we | fe_tti_done;

  edch_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign symbol_word = rounded_valid & (rounded_kind != KIND_EC) & (pair_lane == 4'd9);
  assign ec_value    = rounded_valid & (rounded_kind == KIND_EC);
  assign tti_end     = ec_value & pair_last;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid     <= 1'b0;
      sum_kind      <= 3'd0;
      total_valid   <= 1'b0;
      total_kind    <= 3'd0;
      rounded_valid <= 1'b0;
      rounded_kind  <= 3'd0;
      fe_sym_we     <= 1'b0;
      fe_tti_done   <= 1'b0;
    end else begin
      sum_valid     <= result_valid;
      sum_kind      <= result_kind;
      total_valid   <= sum_valid;
      total_kind    <= sum_kind;
      rounded_valid <= total_valid;
      rounded_kind  <= total_kind;
      fe_sym_we     <= symbol_word & tti_written;
      fe_tti_done   <= tti_end;
    end
  end

  // FINGER SUM
  // Finger pairs are added in one stage and the pair sums in the next.
  logic                sum_clk;
  logic                total_clk;
  logic [14*PADDED-1:0] finger_padded;
  logic [15*PAIRS-1:0] pair_sum;
  logic signed [17:0]  total_next;
  logic signed [17:0]  total;

  assign finger_padded = (14 * PADDED)'(finger_out);

  edch_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_sum[15*pair +: 15] <= 15'(signed'(finger_padded[28*pair +: 14])) + 15'(signed'(finger_padded[28*pair+14 +: 14]));
    end
  end

  always_comb begin
    total_next = 18'sd0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      total_next = total_next + 18'(signed'(pair_sum[15*pair +: 15]));
    end
  end

  edch_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= total_next;
  end

  // ROUNDING
  // The half of rs(S, shift, N) is added in one stage, and the shift and the
  // clamp follow in the next.
  logic               rounded_clk;
  logic [3:0]         shift;
  logic signed [18:0] half;
  logic signed [18:0] rounded;
  logic signed [18:0] scaled;
  logic signed [5:0]  symbol;
  logic signed [7:0]  ec;

  assign shift = (total_kind == KIND_EC) ? cfg_ec_shift : cfg_sym_shift;
  assign half  = (shift == 4'd0) ? 19'sd0 : 19'sd1 <<< (shift - 4'd1);

  edch_clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded       <= total + half;
    rounded_shift <= shift;
  end

  assign scaled = rounded >>> rounded_shift;

  always_comb begin
    if (scaled > 19'sd31) begin
      symbol = 6'sd31;
    end else if (scaled < -19'sd32) begin
      symbol = -6'sd32;
    end else begin
      symbol = scaled[5:0];
    end
    if (scaled > 19'sd127) begin
      ec = 8'sd127;
    end else if (scaled < -19'sd128) begin
      ec = -8'sd128;
    end else begin
      ec = scaled[7:0];
    end
  end

  // SYMBOL PACKING
  // Each position collects nine symbols, and the tenth completes the word.
  logic [3:0]   pack_clk;
  logic [215:0] pack_words;
  logic [53:0]  pack_word;
  logic         word_clk;
  logic [10:0]  position_base;

  for (genvar position = 0; position < 4; position++) begin : g_pack
    logic [53:0] pack;

    edch_clock_gate u_pack_gate (
      .clk         (clk),
      .enable      (rounded_valid & (rounded_kind == 3'(position))),
      .test_enable (scan_en),
      .gated_clk   (pack_clk[position])
    );

    always_ff @(posedge pack_clk[position]) begin
      pack <= {symbol, pack[53:6]};
    end

    assign pack_words[54*position +: 54] = pack;
  end

  assign pack_word = pack_words[54*rounded_kind[1:0] +: 54];

  always_comb begin
    case (rounded_kind[1:0])
      2'd1:    position_base = 11'd384;
      2'd2:    position_base = 11'd768;
      2'd3:    position_base = 11'd1152;
      default: position_base = 11'd0;
    endcase
  end

  edch_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (symbol_word),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    fe_sym_addr  <= position_base + 11'(pair_word);
    fe_sym_wdata <= {symbol, pack_word};
  end

  // E-DPCCH SOFT VALUES
  // Thirty values shift in per TTI, so ec(q) ends at bits [8q+7:8q].
  logic ec_clk;
  logic done_clk;

  edch_clock_gate u_ec_gate (
    .clk         (clk),
    .enable      (ec_value),
    .test_enable (scan_en),
    .gated_clk   (ec_clk)
  );

  always_ff @(posedge ec_clk) begin
    fe_ec_soft <= {ec, fe_ec_soft[239:8]};
  end

  edch_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (tti_end),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_tti_num      <= 6'd0;
      fe_tti_written  <= 1'b0;
      fe_tti_code_set <= 2'd0;
    end else begin
      fe_tti_num      <= pair_tti_num;
      fe_tti_written  <= tti_written;
      fe_tti_code_set <= pair_code_set;
    end
  end

endmodule
