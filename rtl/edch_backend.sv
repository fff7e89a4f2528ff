// TTI back end: decision, E-TFCI table, and the streamed pass from symbol bank to soft-bit port.
module edch_backend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         memory_enable,

  // front end
  input  logic         fe_tti_chip0,
  input  logic [2:0]   fe_chip0_process,
  input  logic         fe_chip0_processed,
  input  logic         fe_tti_done,
  input  logic         fe_tti_cut,
  input  logic [5:0]   fe_tti_num,
  input  logic         fe_tti_written,
  input  logic [1:0]   fe_tti_code_set,
  input  logic         fill_bank,

  // decoder
  output logic         decoder_start,
  input  logic         decoder_done,
  input  logic         decoder_dtx,
  input  logic [6:0]   decoder_etfci,
  input  logic [1:0]   decoder_rsn,
  input  logic         decoder_happy,

  // configuration
  input  logic         tab_req,
  input  logic         tab_we,
  input  logic [6:0]   tab_addr,
  input  logic [31:0]  tab_wdata,
  output logic         tab_ack,
  output logic [31:0]  tab_rdata,
  output logic [7:0]   be_harq_stored,
  output logic         be_drop_pulse,

  // symbol store
  output logic         read_enable,
  output logic         read_bank,
  output logic [10:0]  read_address,
  input  logic [63:0]  read_data,
  output logic [1:0]   release_banks,

  // HARQ store
  output logic         harq_start,
  output logic [2:0]   harq_process,
  output logic         harq_combine,
  output logic [9:0]   harq_words,
  output logic         harq_value_valid,
  output logic [4:0]   harq_value,
  input  logic         harq_value_ready,
  input  logic         harq_combined_valid,
  input  logic [4:0]   harq_combined_value,
  output logic         harq_combined_ready,
  input  logic         harq_busy,

  // ports
  output logic         sb_valid,
  output logic [14:0]  sb_data,
  output logic         sb_first,
  output logic         sb_last,
  input  logic         sb_ready,
  output logic         edpcch_valid,
  output logic [11:0]  edpcch_data,

  output logic         busy
);

  // DECISION
  logic        lookup_request;
  logic [6:0]  lookup_etfci;
  logic [31:0] lookup_entry;
  logic        lock;
  logic        clear_valid;
  logic [6:0]  clear_etfci;
  logic        decision_release;
  logic        decision_release_bank;
  logic        pass_valid;
  logic        pass_bank;
  logic [2:0]  pass_process;
  logic        pass_combine;
  logic [1:0]  pass_code_set;
  logic [13:0] pass_nt;
  logic [14:0] pass_np;
  logic        pass_taken;
  logic        decision_busy;

  edch_backend_decision u_decision (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fe_tti_chip0       (fe_tti_chip0),
    .fe_chip0_process   (fe_chip0_process),
    .fe_chip0_processed (fe_chip0_processed),
    .fe_tti_done        (fe_tti_done),
    .fe_tti_cut         (fe_tti_cut),
    .fe_tti_num         (fe_tti_num),
    .fe_tti_written     (fe_tti_written),
    .fe_tti_code_set    (fe_tti_code_set),
    .fill_bank          (fill_bank),
    .decoder_start      (decoder_start),
    .decoder_done       (decoder_done),
    .decoder_dtx        (decoder_dtx),
    .decoder_etfci      (decoder_etfci),
    .decoder_rsn        (decoder_rsn),
    .decoder_happy      (decoder_happy),
    .lookup_request     (lookup_request),
    .lookup_etfci       (lookup_etfci),
    .lookup_entry       (lookup_entry),
    .lock               (lock),
    .clear_valid        (clear_valid),
    .clear_etfci        (clear_etfci),
    .release_valid      (decision_release),
    .release_bank       (decision_release_bank),
    .pass_valid         (pass_valid),
    .pass_bank          (pass_bank),
    .pass_process       (pass_process),
    .pass_combine       (pass_combine),
    .pass_code_set      (pass_code_set),
    .pass_nt            (pass_nt),
    .pass_np            (pass_np),
    .pass_taken         (pass_taken),
    .edpcch_valid       (edpcch_valid),
    .edpcch_data        (edpcch_data),
    .be_drop_pulse      (be_drop_pulse),
    .be_harq_stored     (be_harq_stored),
    .busy               (decision_busy)
  );

  // E-TFCI TABLE
  logic table_busy;

  edch_backend_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .memory_enable  (memory_enable),
    .tab_req        (tab_req),
    .tab_we         (tab_we),
    .tab_addr       (tab_addr),
    .tab_wdata      (tab_wdata),
    .tab_ack        (tab_ack),
    .tab_rdata      (tab_rdata),
    .lookup_request (lookup_request),
    .lookup_etfci   (lookup_etfci),
    .lookup_entry   (lookup_entry),
    .lock           (lock),
    .clear_valid    (clear_valid),
    .clear_etfci    (clear_etfci),
    .busy           (table_busy)
  );

  // ACTIVE PASS
  logic        pass_clk;
  logic        pass_active;
  logic        pass_start;
  logic        pass_end;
  logic        front_busy;
  logic        derate_active;
  logic        derate_busy;
  logic [1:0]  code_set;
  logic [13:0] nt;
  logic [14:0] np;

  assign pass_taken = pass_valid & ~pass_active;
  assign pass_end   = pass_active & ~pass_start & ~front_busy & ~harq_busy & ~derate_active;

  edch_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_valid | pass_active),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_start  <= 1'b0;
    end else begin
      pass_start <= pass_taken;
      if (pass_taken) begin
        pass_active <= 1'b1;
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    if (pass_taken) begin
      read_bank    <= pass_bank;
      harq_process <= pass_process;
      harq_combine <= pass_combine;
      code_set     <= pass_code_set;
      nt           <= pass_nt;
      np           <= pass_np;
    end
  end

  // Channel bits / 12 for code sets 0 to 3 (1920, 3840, 7680, 11520 bits).
  always_comb begin
    case (code_set)
      2'd0:    harq_words = 10'd160;
      2'd1:    harq_words = 10'd320;
      2'd2:    harq_words = 10'd640;
      default: harq_words = 10'd960;
    endcase
  end

  assign harq_start = pass_start;

  assign release_banks[0] = (decision_release & (decision_release_bank == 1'b0)) | (pass_end & (read_bank == 1'b0));
  assign release_banks[1] = (decision_release & (decision_release_bank == 1'b1)) | (pass_end & (read_bank == 1'b1));

  // PASS FRONT
  edch_backend_pass u_pass (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (pass_start),
    .code_set     (code_set),
    .nt           (nt),
    .np           (np),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .value_valid  (harq_value_valid),
    .value        (harq_value),
    .value_ready  (harq_value_ready),
    .busy         (front_busy)
  );

  // DE-RATE-MATCHING
  edch_backend_derate u_derate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (pass_start),
    .code_set  (code_set),
    .nt        (nt),
    .np        (np),
    .bit_valid (harq_combined_valid),
    .bit_value (harq_combined_value),
    .bit_ready (harq_combined_ready),
    .sb_valid  (sb_valid),
    .sb_data   (sb_data),
    .sb_first  (sb_first),
    .sb_last   (sb_last),
    .sb_ready  (sb_ready),
    .active    (derate_active),
    .busy      (derate_busy)
  );

  assign busy = decision_busy | table_busy | pass_valid | pass_active | derate_busy | edpcch_valid;

endmodule
