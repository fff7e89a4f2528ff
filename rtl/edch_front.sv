// Front end: sample input, delay line, long code, rake fingers and combiner.
module edch_front #(
  parameter int NUM_FINGERS = 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     memory_enable,

  input  logic                     smp_valid,
  input  logic [31:0]              smp_data,
  input  logic                     smp_tti_start,
  input  logic [5:0]               smp_tti_num,

  input  logic [1:0]               cfg_code_set_max,
  input  logic [3:0]               cfg_sym_shift,
  input  logic [3:0]               cfg_ec_shift,
  input  logic [3:0]               cfg_est_shift,
  input  logic [124:0]             cfg_xstate,
  input  logic [NUM_FINGERS-1:0]   cfg_finger_enable,
  input  logic [NUM_FINGERS-1:0]   cfg_finger_antenna,
  input  logic [7*NUM_FINGERS-1:0] cfg_finger_delay,

  output logic                     fe_tti_chip0,
  output logic [2:0]               fe_chip0_process,
  output logic                     fe_chip0_processed,
  output logic                     fe_tti_open,
  input  logic                     be_bank_free,
  output logic                     fe_sym_we,
  output logic [10:0]              fe_sym_addr,
  output logic [59:0]              fe_sym_wdata,
  output logic                     fe_tti_done,
  output logic                     fe_tti_cut,
  output logic [5:0]               fe_tti_num,
  output logic                     fe_tti_written,
  output logic [1:0]               fe_tti_code_set,
  output logic [239:0]             fe_ec_soft
);

  // FRONT END CLOCK
  // The gate stays open while a TTI is despread and until every unit has drained,
  // so that no sequence stops half way when the last finger is switched off.
  logic front_clk;
  logic front_on;
  logic front_run;
  logic tti_processed;
  logic control_busy;
  logic delay_busy;
  logic combiner_busy;
  logic sample_strobe;
  logic sample_written;

  assign front_on  = |cfg_finger_enable;
  assign front_run = front_on | tti_processed | control_busy | delay_busy | combiner_busy | (sample_strobe & sample_written);

  edch_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_run),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  // SAMPLE INPUT
  logic [31:0] sample_data;
  logic [6:0]  position;
  logic        chip_event;
  logic [12:0] chip_index;
  logic [5:0]  tti_num;
  logic        code_valid;
  logic        early_start;

  edch_sample_in u_sample_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_tti_start   (smp_tti_start),
    .smp_tti_num     (smp_tti_num),
    .front_on        (front_on),
    .front_run       (front_run),
    .sample_strobe   (sample_strobe),
    .sample_written  (sample_written),
    .sample_data     (sample_data),
    .position        (position),
    .chip_event      (chip_event),
    .chip_index      (chip_index),
    .tti_num         (tti_num),
    .code_valid      (code_valid),
    .chip0_pulse     (fe_tti_chip0),
    .chip0_processed (fe_chip0_processed),
    .early_start     (early_start),
    .cut_ended       (fe_tti_cut)
  );

  assign fe_chip0_process = tti_num[2:0];

  // CONTROL
  logic        chip_go;
  logic        chip_zero;
  logic        chip_even;
  logic        slot_boundary;
  logic [2:0]  subframe;
  logic        weight_update;
  logic        accumulate;
  logic        symbol_first;
  logic        symbol_second_half;
  logic        pilot_update;
  logic        pilot_negative;
  logic        estimate_shift;
  logic        estimate_round;
  logic        term_load;
  logic [2:0]  term_operand;
  logic        term_weight_im;
  logic        mac_first;
  logic        mac_second;
  logic        mac_subtract;
  logic        result_valid;
  logic [2:0]  result_kind;
  logic [3:0]  pair_lane;
  logic [8:0]  pair_word;
  logic        pair_last;
  logic [5:0]  pair_tti_num;
  logic [1:0]  pair_code_set;
  logic        tti_written;

  edch_front_control #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_control (
    .clk                (front_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .sample_strobe      (sample_strobe),
    .chip_event         (chip_event),
    .chip_index         (chip_index),
    .tti_num            (tti_num),
    .code_valid         (code_valid),
    .early_start        (early_start),
    .front_on           (front_on),
    .cfg_code_set_max   (cfg_code_set_max),
    .cfg_est_shift      (cfg_est_shift),
    .be_bank_free       (be_bank_free),
    .tti_done           (fe_tti_done),
    .chip_go            (chip_go),
    .chip_zero          (chip_zero),
    .chip_even          (chip_even),
    .slot_boundary      (slot_boundary),
    .subframe           (subframe),
    .weight_update      (weight_update),
    .accumulate         (accumulate),
    .symbol_first       (symbol_first),
    .symbol_second_half (symbol_second_half),
    .pilot_update       (pilot_update),
    .pilot_negative     (pilot_negative),
    .estimate_shift     (estimate_shift),
    .estimate_round     (estimate_round),
    .term_load          (term_load),
    .term_operand       (term_operand),
    .term_weight_im     (term_weight_im),
    .mac_first          (mac_first),
    .mac_second         (mac_second),
    .mac_subtract       (mac_subtract),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .pair_lane          (pair_lane),
    .pair_word          (pair_word),
    .pair_last          (pair_last),
    .pair_tti_num       (pair_tti_num),
    .pair_code_set      (pair_code_set),
    .tti_written        (tti_written),
    .tti_processed      (tti_processed),
    .fe_tti_open        (fe_tti_open),
    .busy               (control_busy)
  );

  // DELAY LINE
  logic [NUM_FINGERS-1:0]   finger_enable;
  logic [NUM_FINGERS-1:0]   finger_antenna;
  logic [7*NUM_FINGERS-1:0] finger_delay;
  logic [15:0]              read_data_a;
  logic [15:0]              read_data_b;
  logic [NUM_FINGERS-1:0]   read_valid;

  edch_delay_line #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_delay (
    .clk            (front_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .memory_enable  (memory_enable),
    .sample_strobe  (sample_strobe),
    .sample_written (sample_written),
    .sample_data    (sample_data),
    .position       (position),
    .chip_go        (chip_go),
    .finger_enable  (finger_enable),
    .finger_antenna (finger_antenna),
    .finger_delay   (finger_delay),
    .read_data_a    (read_data_a),
    .read_data_b    (read_data_b),
    .read_valid     (read_valid),
    .busy           (delay_busy)
  );

  // LONG CODE
  logic code_a;
  logic code_s;

  edch_long_code u_long_code (
    .clk        (front_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .chip_go    (chip_go),
    .chip_zero  (chip_zero),
    .chip_even  (chip_even),
    .subframe   (subframe),
    .cfg_xstate (cfg_xstate),
    .code_a     (code_a),
    .code_s     (code_s)
  );

  // FINGERS
  logic [14*NUM_FINGERS-1:0] finger_out;

  for (genvar finger = 0; finger < NUM_FINGERS; finger++) begin : g_finger
    edch_finger u_finger (
      .clk                (front_clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .cfg_enable         (cfg_finger_enable[finger]),
      .cfg_antenna        (cfg_finger_antenna[finger]),
      .cfg_delay          (cfg_finger_delay[7*finger +: 7]),
      .code_valid         (code_valid),
      .chip_go            (chip_go),
      .chip_even          (chip_even),
      .slot_boundary      (slot_boundary),
      .sample             ((finger % 2 == 0) ? read_data_a : read_data_b),
      .sample_valid       (read_valid[finger]),
      .code_a             (code_a),
      .code_s             (code_s),
      .weight_update      (weight_update),
      .accumulate         (accumulate),
      .symbol_first       (symbol_first),
      .symbol_second_half (symbol_second_half),
      .pilot_update       (pilot_update),
      .pilot_negative     (pilot_negative),
      .estimate_shift     (estimate_shift),
      .estimate_round     (estimate_round),
      .term_load          (term_load),
      .term_operand       (term_operand),
      .term_weight_im     (term_weight_im),
      .mac_first          (mac_first),
      .mac_second         (mac_second),
      .mac_subtract       (mac_subtract),
      .effective_enable   (finger_enable[finger]),
      .effective_antenna  (finger_antenna[finger]),
      .effective_delay    (finger_delay[7*finger +: 7]),
      .finger_out         (finger_out[14*finger +: 14])
    );
  end

  // COMBINER
  edch_combiner #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_combiner (
    .clk             (front_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .finger_out      (finger_out),
    .result_valid    (result_valid),
    .result_kind     (result_kind),
    .pair_lane       (pair_lane),
    .pair_word       (pair_word),
    .pair_last       (pair_last),
    .pair_tti_num    (pair_tti_num),
    .pair_code_set   (pair_code_set),
    .tti_written     (tti_written),
    .cfg_sym_shift   (cfg_sym_shift),
    .cfg_ec_shift    (cfg_ec_shift),
    .fe_sym_we       (fe_sym_we),
    .fe_sym_addr     (fe_sym_addr),
    .fe_sym_wdata    (fe_sym_wdata),
    .fe_tti_done     (fe_tti_done),
    .fe_tti_num      (fe_tti_num),
    .fe_tti_written  (fe_tti_written),
    .fe_tti_code_set (fe_tti_code_set),
    .fe_ec_soft      (fe_ec_soft),
    .busy            (combiner_busy)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fe_tti_chip0 |-> (fe_chip0_processed == tti_processed));

endmodule
