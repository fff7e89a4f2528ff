// Back end group: symbol ping-pong, E-DPCCH decoder, TTI back end, HARQ store and the back end clock gate.
module edch_back (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         memory_enable,

  // front end
  input  logic         fe_tti_chip0,
  input  logic [2:0]   fe_chip0_process,
  input  logic         fe_chip0_processed,
  input  logic         fe_tti_open,
  output logic         be_bank_free,
  input  logic         fe_sym_we,
  input  logic [10:0]  fe_sym_addr,
  input  logic [59:0]  fe_sym_wdata,
  input  logic         fe_tti_done,
  input  logic         fe_tti_cut,
  input  logic [5:0]   fe_tti_num,
  input  logic         fe_tti_written,
  input  logic [1:0]   fe_tti_code_set,
  input  logic [239:0] fe_ec_soft,

  // configuration
  input  logic [12:0]  cfg_dtx_threshold,
  input  logic         tab_req,
  input  logic         tab_we,
  input  logic [6:0]   tab_addr,
  input  logic [31:0]  tab_wdata,
  output logic         tab_ack,
  output logic [31:0]  tab_rdata,
  output logic [7:0]   be_harq_stored,
  output logic         be_drop_pulse,

  // soft bits
  output logic         sb_valid,
  output logic [14:0]  sb_data,
  output logic         sb_first,
  output logic         sb_last,
  input  logic         sb_ready,

  // E-DPCCH result
  output logic         edpcch_valid,
  output logic [11:0]  edpcch_data
);

  // BACK END CLOCK
  // Open during reset too, so that the port registers take their reset at an edge.
  // A filling TTI keeps the gate closed between symbol writes, because the bank
  // state changes only on the open and done pulses.
  logic back_clk;
  logic symbol_busy;
  logic backend_busy;
  logic harq_busy;

  edch_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (~rst_n | symbol_busy | backend_busy | harq_busy | fe_tti_chip0 | fe_tti_open | fe_tti_done | fe_sym_we | tab_req),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  // SYMBOL STORE
  logic        fill_bank;
  logic        read_enable;
  logic        read_bank;
  logic [10:0] read_address;
  logic [63:0] read_data;
  logic [1:0]  release_banks;

  edch_symbol_buf u_symbol_buf (
    .clk            (back_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .memory_enable  (memory_enable),
    .fe_tti_open    (fe_tti_open),
    .fe_tti_done    (fe_tti_done),
    .fe_tti_cut     (fe_tti_cut),
    .fe_tti_written (fe_tti_written),
    .fe_sym_we      (fe_sym_we),
    .fe_sym_addr    (fe_sym_addr),
    .fe_sym_wdata   (fe_sym_wdata),
    .be_bank_free   (be_bank_free),
    .fill_bank      (fill_bank),
    .read_enable    (read_enable),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_data      (read_data),
    .release_banks  (release_banks),
    .busy           (symbol_busy)
  );

  // E-DPCCH DECODER
  logic       decoder_start;
  logic       decoder_done;
  logic       decoder_dtx;
  logic [6:0] decoder_etfci;
  logic [1:0] decoder_rsn;
  logic       decoder_happy;

  edch_edpcch_dec u_edpcch_dec (
    .clk           (back_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (decoder_start),
    .ec_soft       (fe_ec_soft),
    .dtx_threshold (cfg_dtx_threshold),
    .done          (decoder_done),
    .dtx           (decoder_dtx),
    .etfci         (decoder_etfci),
    .rsn           (decoder_rsn),
    .happy         (decoder_happy)
  );

  // TTI BACK END
  logic       harq_start;
  logic [2:0] harq_process;
  logic       harq_combine;
  logic [9:0] harq_words;
  logic       harq_value_valid;
  logic [4:0] harq_value;
  logic       harq_value_ready;
  logic       harq_combined_valid;
  logic [4:0] harq_combined_value;
  logic       harq_combined_ready;

  edch_backend u_backend (
    .clk                 (back_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .memory_enable       (memory_enable),
    .fe_tti_chip0        (fe_tti_chip0),
    .fe_chip0_process    (fe_chip0_process),
    .fe_chip0_processed  (fe_chip0_processed),
    .fe_tti_done         (fe_tti_done),
    .fe_tti_cut          (fe_tti_cut),
    .fe_tti_num          (fe_tti_num),
    .fe_tti_written      (fe_tti_written),
    .fe_tti_code_set     (fe_tti_code_set),
    .fill_bank           (fill_bank),
    .decoder_start       (decoder_start),
    .decoder_done        (decoder_done),
    .decoder_dtx         (decoder_dtx),
    .decoder_etfci       (decoder_etfci),
    .decoder_rsn         (decoder_rsn),
    .decoder_happy       (decoder_happy),
    .tab_req             (tab_req),
    .tab_we              (tab_we),
    .tab_addr            (tab_addr),
    .tab_wdata           (tab_wdata),
    .tab_ack             (tab_ack),
    .tab_rdata           (tab_rdata),
    .be_harq_stored      (be_harq_stored),
    .be_drop_pulse       (be_drop_pulse),
    .read_enable         (read_enable),
    .read_bank           (read_bank),
    .read_address        (read_address),
    .read_data           (read_data),
    .release_banks       (release_banks),
    .harq_start          (harq_start),
    .harq_process        (harq_process),
    .harq_combine        (harq_combine),
    .harq_words          (harq_words),
    .harq_value_valid    (harq_value_valid),
    .harq_value          (harq_value),
    .harq_value_ready    (harq_value_ready),
    .harq_combined_valid (harq_combined_valid),
    .harq_combined_value (harq_combined_value),
    .harq_combined_ready (harq_combined_ready),
    .harq_busy           (harq_busy),
    .sb_valid            (sb_valid),
    .sb_data             (sb_data),
    .sb_first            (sb_first),
    .sb_last             (sb_last),
    .sb_ready            (sb_ready),
    .edpcch_valid        (edpcch_valid),
    .edpcch_data         (edpcch_data),
    .busy                (backend_busy)
  );

  // HARQ STORE
  edch_harq u_harq (
    .clk            (back_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .memory_enable  (memory_enable),
    .start          (harq_start),
    .harq_process   (harq_process),
    .combine        (harq_combine),
    .words          (harq_words),
    .value_valid    (harq_value_valid),
    .value          (harq_value),
    .value_ready    (harq_value_ready),
    .combined_valid (harq_combined_valid),
    .combined_value (harq_combined_value),
    .combined_ready (harq_combined_ready),
    .busy           (harq_busy)
  );

endmodule
