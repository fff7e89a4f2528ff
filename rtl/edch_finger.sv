// Rake finger: descrambling, despreading, pilot channel estimate and weighting.
module edch_finger (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               cfg_enable,
  input  logic               cfg_antenna,
  input  logic [6:0]         cfg_delay,
  input  logic               code_valid,

  input  logic               chip_go,
  input  logic               chip_even,
  input  logic               slot_boundary,
  input  logic [15:0]        sample,           // {Q, I}
  input  logic               sample_valid,
  input  logic               code_a,
  input  logic               code_s,

  input  logic               weight_update,
  input  logic               accumulate,
  input  logic               symbol_first,
  input  logic               symbol_second_half,
  input  logic               pilot_update,
  input  logic               pilot_negative,
  input  logic               estimate_shift,
  input  logic               estimate_round,
  input  logic               term_load,
  input  logic [2:0]         term_operand,
  input  logic               term_weight_im,
  input  logic               mac_first,
  input  logic               mac_second,
  input  logic               mac_subtract,

  output logic               effective_enable,
  output logic               effective_antenna,
  output logic [6:0]         effective_delay,
  output logic signed [13:0] finger_out
);

  // FINGER CLOCK
  // A weighted finger keeps its gate open. An unassigned one opens it only for its
  // slot edge and weight update, which load the new configuration and clear the estimate.
  logic finger_clk;
  logic weight_enable;

  edch_clock_gate u_finger_gate (
    .clk         (clk),
    .enable      (weight_enable | sample_valid | (chip_go & slot_boundary) | weight_update),
    .test_enable (scan_en),
    .gated_clk   (finger_clk)
  );

  // SLOT CONFIGURATION
  // Reads take the new configuration from the boundary chip on. The weight
  // changes at the first pair of the slot, after the last pair of the old slot
  // has left the multiplier.
  logic              slot_clk;
  logic              new_enable;
  logic [7:0]        delay_step;
  logic              keep_next;
  logic              keep_estimate;

  assign new_enable = cfg_enable & code_valid;
  assign delay_step = {1'b0, cfg_delay} - {1'b0, effective_delay};
  assign keep_next  = new_enable & effective_enable & (cfg_antenna == effective_antenna)
                    & ((delay_step == 8'd0) | (delay_step == 8'd1) | (delay_step == 8'hFF));

  edch_clock_gate u_slot_gate (
    .clk         (finger_clk),
    .enable      (chip_go & slot_boundary),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      effective_enable  <= 1'b0;
      effective_antenna <= 1'b0;
      effective_delay   <= 7'd0;
      keep_estimate     <= 1'b0;
    end else begin
      effective_enable  <= new_enable;
      effective_antenna <= cfg_antenna;
      effective_delay   <= cfg_delay;
      keep_estimate     <= keep_next;
    end
  end

  // DESCRAMBLING
  logic              even_clk;
  logic              odd_clk;
  logic signed [7:0] in_i;
  logic signed [7:0] in_q;
  logic signed [8:0] rotated_i;
  logic signed [8:0] rotated_q;
  logic signed [9:0] chip_i;            // I' of the even chip
  logic signed [9:0] chip_q;
  logic signed [9:0] a_re;              // C2,1 despread pair
  logic signed [9:0] a_im;
  logic signed [9:0] b_re;              // C2,0 despread pair
  logic signed [9:0] b_im;

  // Samples read for the other fingers are held off the adders.
  assign in_i     = sample[7:0] & {8{sample_valid}};
  assign in_q     = sample[15:8] & {8{sample_valid}};
  assign rotated_i = code_s ? in_i - in_q : in_i + in_q;
  assign rotated_q = code_s ? in_q + in_i : in_q - in_i;

  edch_clock_gate u_even_gate (
    .clk         (finger_clk),
    .enable      (sample_valid & chip_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    chip_i <= code_a ? -rotated_i : rotated_i;
    chip_q <= code_a ? -rotated_q : rotated_q;
  end

  // Pair sums fit 10 bits because s changes sign between the chips of a pair.
  edch_clock_gate u_odd_gate (
    .clk         (finger_clk),
    .enable      (sample_valid & ~chip_even),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    a_re <= code_a ? chip_i + rotated_i : chip_i - rotated_i;
    a_im <= code_a ? chip_q + rotated_q : chip_q - rotated_q;
    b_re <= code_a ? chip_i - rotated_i : chip_i + rotated_i;
    b_im <= code_a ? chip_q - rotated_q : chip_q + rotated_q;
  end

  // WEIGHT
  logic              weight_clk;
  logic signed [7:0] weight_re;
  logic signed [7:0] weight_im;
  logic signed [7:0] estimate_re;
  logic signed [7:0] estimate_im;
  logic signed [19:0] pilot_re;
  logic signed [19:0] pilot_im;

  edch_clock_gate u_weight_gate (
    .clk         (finger_clk),
    .enable      (weight_update),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_enable <= 1'b0;
      weight_re     <= 8'sd0;
      weight_im     <= 8'sd0;
    end else begin
      weight_enable <= effective_enable;
      weight_re     <= keep_estimate ? estimate_re : 8'sd0;
      weight_im     <= keep_estimate ? estimate_im : 8'sd0;
    end
  end

  edch_finger_round u_round_re (
    .value  (pilot_re),
    .round  (estimate_round),
    .result (estimate_re)
  );

  edch_finger_round u_round_im (
    .value  (pilot_im),
    .round  (estimate_round),
    .result (estimate_im)
  );

  // SYMBOL ACCUMULATION
  logic               accumulate_clk;
  logic signed [17:0] dpcch_re;
  logic signed [17:0] dpcch_im;
  logic signed [17:0] edpcch_re;
  logic signed [17:0] edpcch_im;

  edch_clock_gate u_accumulate_gate (
    .clk         (finger_clk),
    .enable      (accumulate & weight_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (symbol_first) begin
      dpcch_re  <= b_re;
      dpcch_im  <= b_im;
      edpcch_re <= b_re;
      edpcch_im <= b_im;
    end else begin
      dpcch_re  <= dpcch_re + b_re;
      dpcch_im  <= dpcch_im + b_im;
      edpcch_re <= symbol_second_half ? edpcch_re - b_re : edpcch_re + b_re;
      edpcch_im <= symbol_second_half ? edpcch_im - b_im : edpcch_im + b_im;
    end
  end

  // PILOT ESTIMATE
  // H is the sum of p (-j) D over the pilots, so its real part adds Im D and its
  // imaginary part subtracts Re D.
  logic estimate_clk;

  edch_clock_gate u_estimate_gate (
    .clk         (finger_clk),
    .enable      (weight_update | (weight_enable & (pilot_update | estimate_shift))),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (weight_update) begin
      pilot_re <= 20'sd0;
      pilot_im <= 20'sd0;
    end else if (estimate_shift) begin
      pilot_re <= pilot_re >>> 1;
      pilot_im <= pilot_im >>> 1;
    end else if (pilot_negative) begin
      pilot_re <= pilot_re - dpcch_im;
      pilot_im <= pilot_im + dpcch_re;
    end else begin
      pilot_re <= pilot_re + dpcch_im;
      pilot_im <= pilot_im - dpcch_re;
    end
  end

  // WEIGHTING
  // One multiplier serves every position. Its operand registers load only on
  // term cycles, which keeps the multiplier still between pairs.
  logic               operand_clk;
  logic               first_clk;
  logic               second_clk;
  logic signed [17:0] edpcch_round_re;
  logic signed [17:0] edpcch_round_im;
  logic signed [9:0]  operand_a;
  logic signed [7:0]  operand_b;
  logic signed [9:0]  operand_a_next;
  logic signed [17:0] product;
  logic signed [17:0] first_term;
  logic signed [17:0] term_sum;
  logic signed [13:0] result;

  // rs(E, 7, 10) never saturates, because |E| is at most 128 x 511.
  assign edpcch_round_re = edpcch_re + 18'sd64;
  assign edpcch_round_im = edpcch_im + 18'sd64;

  always_comb begin
    case (term_operand)
      3'd0:    operand_a_next = a_re;
      3'd1:    operand_a_next = a_im;
      3'd2:    operand_a_next = b_re;
      3'd3:    operand_a_next = b_im;
      3'd4:    operand_a_next = edpcch_round_re[16:7];
      default: operand_a_next = edpcch_round_im[16:7];
    endcase
  end

  edch_clock_gate u_operand_gate (
    .clk         (finger_clk),
    .enable      (term_load & weight_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= operand_a_next;
    operand_b <= term_weight_im ? weight_im : weight_re;
  end

  assign product  = operand_a * operand_b;
  assign term_sum = mac_subtract ? first_term - product : first_term + product;

  // The first term carries the rounding constant of rs(y, 4, 14). The result never
  // saturates, because |y| is at most 2 x 511 x 128.
  edch_clock_gate u_first_gate (
    .clk         (finger_clk),
    .enable      (mac_first & weight_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_term <= product + 18'sd8;
  end

  edch_clock_gate u_second_gate (
    .clk         (finger_clk),
    .enable      (mac_second & weight_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    result <= term_sum[17:4];
  end

  assign finger_out = weight_enable ? result : 14'sd0;

endmodule
