// HSUPA E-DPDCH multicode demodulator and HARQ front end.
module nene_edch #(
  parameter int NUM_FINGERS = 10
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        smp_tti_start,
  input  logic [5:0]  smp_tti_num,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        sb_valid,
  output logic [14:0] sb_data,
  output logic        sb_first,
  output logic        sb_last,
  input  logic        sb_ready,

  output logic        edpcch_valid,
  output logic [11:0] edpcch_data,

  input  logic        cs_in_valid,
  input  logic [95:0] cs_in_data,
  output logic        cs_out_valid,
  output logic [95:0] cs_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic core_status_n;
  logic memory_enable;
  logic ring_reset_n;

  edch_core_reset u_core_reset (
    .clk           (core_clk),
    .rst_n_in      (core_rst_n),
    .scan_mode     (scan_mode),
    .memory_enable (memory_enable),
    .rst_n_out     (core_reset_n),
    .status_n      (core_status_n)
  );

  edch_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // Chains are stitched in the layout, which rewires scan_in and scan_out
  assign scan_out = 9'd0;

  // CONFIGURATION
  logic [1:0]               cfg_code_set_max;
  logic [3:0]               cfg_sym_shift;
  logic [3:0]               cfg_ec_shift;
  logic [3:0]               cfg_est_shift;
  logic [12:0]              cfg_dtx_threshold;
  logic [124:0]             cfg_xstate;
  logic [NUM_FINGERS-1:0]   cfg_finger_enable;
  logic [NUM_FINGERS-1:0]   cfg_finger_antenna;
  logic [7*NUM_FINGERS-1:0] cfg_finger_delay;

  logic        tab_req;
  logic        tab_we;
  logic [6:0]  tab_addr;
  logic [31:0] tab_wdata;
  logic        tab_ack;
  logic [31:0] tab_rdata;
  logic [7:0]  be_harq_stored;
  logic        be_drop_pulse;

  logic        ring_req;
  logic [7:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_read;
  logic        core_ack;
  logic        core_refused;
  logic [31:0] core_rdata;

  edch_ring u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_rst_n     (core_status_n),
    .ring_req       (ring_req),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .ring_read      (ring_read),
    .core_ack       (core_ack),
    .core_refused   (core_refused),
    .core_rdata     (core_rdata)
  );

  edch_config #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_config (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .ring_req           (ring_req),
    .ring_addr          (ring_addr),
    .ring_wdata         (ring_wdata),
    .ring_read          (ring_read),
    .core_ack           (core_ack),
    .core_refused       (core_refused),
    .core_rdata         (core_rdata),
    .cfg_code_set_max   (cfg_code_set_max),
    .cfg_sym_shift      (cfg_sym_shift),
    .cfg_ec_shift       (cfg_ec_shift),
    .cfg_est_shift      (cfg_est_shift),
    .cfg_dtx_threshold  (cfg_dtx_threshold),
    .cfg_xstate         (cfg_xstate),
    .cfg_finger_enable  (cfg_finger_enable),
    .cfg_finger_antenna (cfg_finger_antenna),
    .cfg_finger_delay   (cfg_finger_delay),
    .tab_req            (tab_req),
    .tab_we             (tab_we),
    .tab_addr           (tab_addr),
    .tab_wdata          (tab_wdata),
    .tab_ack            (tab_ack),
    .tab_rdata          (tab_rdata),
    .be_harq_stored     (be_harq_stored),
    .be_drop_pulse      (be_drop_pulse)
  );

  // FRONT END
  logic         fe_tti_chip0;
  logic [2:0]   fe_chip0_process;
  logic         fe_chip0_processed;
  logic         fe_tti_open;
  logic         be_bank_free;
  logic         fe_sym_we;
  logic [10:0]  fe_sym_addr;
  logic [59:0]  fe_sym_wdata;
  logic         fe_tti_done;
  logic         fe_tti_cut;
  logic [5:0]   fe_tti_num;
  logic         fe_tti_written;
  logic [1:0]   fe_tti_code_set;
  logic [239:0] fe_ec_soft;

  edch_front #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_front (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .memory_enable      (memory_enable),
    .smp_valid          (smp_valid),
    .smp_data           (smp_data),
    .smp_tti_start      (smp_tti_start),
    .smp_tti_num        (smp_tti_num),
    .cfg_code_set_max   (cfg_code_set_max),
    .cfg_sym_shift      (cfg_sym_shift),
    .cfg_ec_shift       (cfg_ec_shift),
    .cfg_est_shift      (cfg_est_shift),
    .cfg_xstate         (cfg_xstate),
    .cfg_finger_enable  (cfg_finger_enable),
    .cfg_finger_antenna (cfg_finger_antenna),
    .cfg_finger_delay   (cfg_finger_delay),
    .fe_tti_chip0       (fe_tti_chip0),
    .fe_chip0_process   (fe_chip0_process),
    .fe_chip0_processed (fe_chip0_processed),
    .fe_tti_open        (fe_tti_open),
    .be_bank_free       (be_bank_free),
    .fe_sym_we          (fe_sym_we),
    .fe_sym_addr        (fe_sym_addr),
    .fe_sym_wdata       (fe_sym_wdata),
    .fe_tti_done        (fe_tti_done),
    .fe_tti_cut         (fe_tti_cut),
    .fe_tti_num         (fe_tti_num),
    .fe_tti_written     (fe_tti_written),
    .fe_tti_code_set    (fe_tti_code_set),
    .fe_ec_soft         (fe_ec_soft)
  );

  // BACK END
  edch_back u_back (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .memory_enable      (memory_enable),
    .fe_tti_chip0       (fe_tti_chip0),
    .fe_chip0_process   (fe_chip0_process),
    .fe_chip0_processed (fe_chip0_processed),
    .fe_tti_open        (fe_tti_open),
    .be_bank_free       (be_bank_free),
    .fe_sym_we          (fe_sym_we),
    .fe_sym_addr        (fe_sym_addr),
    .fe_sym_wdata       (fe_sym_wdata),
    .fe_tti_done        (fe_tti_done),
    .fe_tti_cut         (fe_tti_cut),
    .fe_tti_num         (fe_tti_num),
    .fe_tti_written     (fe_tti_written),
    .fe_tti_code_set    (fe_tti_code_set),
    .fe_ec_soft         (fe_ec_soft),
    .cfg_dtx_threshold  (cfg_dtx_threshold),
    .tab_req            (tab_req),
    .tab_we             (tab_we),
    .tab_addr           (tab_addr),
    .tab_wdata          (tab_wdata),
    .tab_ack            (tab_ack),
    .tab_rdata          (tab_rdata),
    .be_harq_stored     (be_harq_stored),
    .be_drop_pulse      (be_drop_pulse),
    .sb_valid           (sb_valid),
    .sb_data            (sb_data),
    .sb_first           (sb_first),
    .sb_last            (sb_last),
    .sb_ready           (sb_ready),
    .edpcch_valid       (edpcch_valid),
    .edpcch_data        (edpcch_data)
  );

  // PASS-THROUGH
  edch_chipsum_pipe u_chipsum (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .cs_in_valid  (cs_in_valid),
    .cs_in_data   (cs_in_data),
    .cs_out_valid (cs_out_valid),
    .cs_out_data  (cs_out_data)
  );

endmodule
