// Per-TTI decision: E-DPCCH decoding, E-TFCI lookup and check, HARQ process state and the result port.
module edch_backend_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // front end, at chip 0 of every numbered TTI
  input  logic        fe_tti_chip0,
  input  logic [2:0]  fe_chip0_process,
  input  logic        fe_chip0_processed,

  // front end, with fe_tti_done
  input  logic        fe_tti_done,
  input  logic        fe_tti_cut,
  input  logic [5:0]  fe_tti_num,
  input  logic        fe_tti_written,
  input  logic [1:0]  fe_tti_code_set,
  input  logic        fill_bank,

  // decoder
  output logic        decoder_start,
  input  logic        decoder_done,
  input  logic        decoder_dtx,
  input  logic [6:0]  decoder_etfci,
  input  logic [1:0]  decoder_rsn,
  input  logic        decoder_happy,

  // E-TFCI table
  output logic        lookup_request,
  output logic [6:0]  lookup_etfci,
  input  logic [31:0] lookup_entry,
  output logic        lock,
  input  logic        clear_valid,
  input  logic [6:0]  clear_etfci,

  // symbol bank of a TTI that gets no pass
  output logic        release_valid,
  output logic        release_bank,

  // next pass
  output logic        pass_valid,
  output logic        pass_bank,
  output logic [2:0]  pass_process,
  output logic        pass_combine,
  output logic [1:0]  pass_code_set,
  output logic [13:0] pass_nt,
  output logic [14:0] pass_np,
  input  logic        pass_taken,

  // result port and status
  output logic        edpcch_valid,
  output logic [11:0] edpcch_data,
  output logic        be_drop_pulse,
  output logic [7:0]  be_harq_stored,

  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    LOOKUP,
    CHECK,
    COMMIT
  } decision_state_t;

  decision_state_t state;
  logic [1:0]      lookup_step;
  logic            unit_clk;
  logic            count_pending;

  assign busy = (state != IDLE) | fe_tti_done | pass_valid | be_drop_pulse | count_pending;
  assign lock = (state == LOOKUP) | (state == CHECK) | (state == COMMIT);

  edch_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (busy | clear_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // SEQUENCE
  assign decoder_start  = fe_tti_done & (state == IDLE);
  assign lookup_request = decoder_done & (state == DECODE);
  assign lookup_etfci   = decoder_etfci;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      lookup_step <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (fe_tti_done) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (decoder_done) begin
            state       <= LOOKUP;
            lookup_step <= 2'd0;
          end
        end
        LOOKUP: begin
          lookup_step <= lookup_step + 2'd1;
          if (lookup_step == 2'd2) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= COMMIT;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CUT OF THE TTI DECIDED
  // Taken at every hand-over on a gate of its own, so that it changes only then.
  logic cut_clk;
  logic cut_decided;

  edch_clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (fe_tti_done),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  always_ff @(posedge cut_clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_decided <= 1'b0;
    end else begin
      cut_decided <= fe_tti_cut;
    end
  end

  // TTI RECORD
  // A cut TTI is reported as DTX and its bank is already free, so it is
  // recorded as not written and releases nothing at its decision.
  logic [2:0]  tti_process;
  logic        tti_written;
  logic [1:0]  tti_code_set;
  logic        tti_bank;
  logic        result_dtx;
  logic [6:0]  result_etfci;
  logic [1:0]  result_rsn;
  logic        result_happy;
  logic [31:0] entry;

  always_ff @(posedge unit_clk) begin
    if (decoder_start) begin
      tti_process  <= fe_tti_num[2:0];
      tti_written  <= fe_tti_written & ~fe_tti_cut;
      tti_code_set <= fe_tti_code_set;
      tti_bank     <= fill_bank;
    end
    if (lookup_request) begin
      result_dtx   <= decoder_dtx | cut_decided;
      result_etfci <= decoder_etfci;
      result_rsn   <= decoder_rsn;
      result_happy <= decoder_happy;
    end
    // The third cycle after the request holds the captured table word.
    if ((state == LOOKUP) & (lookup_step == 2'd2)) begin
      entry <= lookup_entry;
    end
  end

  // ENTRY CHECK
  function automatic logic [13:0] channel_bits(input logic [1:0] code_set);
    case (code_set)
      2'd0:    return 14'd1920;
      2'd1:    return 14'd3840;
      2'd2:    return 14'd7680;
      default: return 14'd11520;
    endcase
  endfunction

  logic [1:0]  entry_code_set;
  logic [13:0] entry_nt;
  logic [14:0] entry_np;
  logic [13:0] entry_channel_bits;
  logic [15:0] entry_three_nt;
  logic [14:0] entry_difference;
  logic        entry_accepted;

  // [30:16] holds 3 nt - Nch modulo 2^15, negative for a repeated block.
  assign entry_code_set     = entry[1:0];
  assign entry_nt           = entry[15:2];
  assign entry_np           = entry[30:16];
  assign entry_channel_bits = channel_bits(entry_code_set);
  assign entry_three_nt     = {1'b0, entry_nt, 1'b0} + {2'd0, entry_nt};
  assign entry_difference   = entry_three_nt[14:0] - {1'b0, entry_channel_bits};

  assign entry_accepted = entry[31]
                        & (entry_nt != 14'd0)
                        & (entry_nt <= entry_channel_bits)
                        & (entry_difference == entry_np)
                        & (entry_code_set <= tti_code_set);

  // TTI ORDER
  // Every numbered TTI is queued at its chip 0, so the count step of an unprocessed TTI
  // waits for the decisions of earlier TTIs. The next chip 0 can come before a decision,
  // never two TTIs later, so two entries are enough.
  logic       order_clk;
  logic       order_pop;
  logic       count_step;
  logic       commit;
  logic [1:0] order_valid;
  logic [1:0] order_processed;
  logic [2:0] order_process [2];

  assign count_pending = order_valid[0] & ~order_processed[0];
  assign count_step    = count_pending & (state == IDLE);
  assign order_pop     = commit | count_step;

  edch_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (fe_tti_chip0 | order_pop),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 2'b00;
    end else if (fe_tti_chip0 & ~order_pop) begin
      order_valid <= {order_valid[0], 1'b1};
    end else if (order_pop & ~fe_tti_chip0) begin
      order_valid <= {1'b0, order_valid[1]};
    end
  end

  always_ff @(posedge order_clk) begin
    if (order_pop) begin
      order_process[0]   <= order_valid[1] ? order_process[1] : fe_chip0_process;
      order_processed[0] <= order_valid[1] ? order_processed[1] : fe_chip0_processed;
    end else if (~order_valid[0]) begin
      order_process[0]   <= fe_chip0_process;
      order_processed[0] <= fe_chip0_processed;
    end
    if (fe_tti_chip0 & (order_pop ? order_valid[1] : order_valid[0])) begin
      order_process[1]   <= fe_chip0_process;
      order_processed[1] <= fe_chip0_processed;
    end
  end

  // HARQ PROCESS STATE
  function automatic logic [1:0] count_up(input logic [1:0] count);
    return (count == 2'd3) ? 2'd3 : count + 2'd1;
  endfunction

  logic [7:0] stored;
  logic [1:0] stored_rsn [8];
  logic [6:0] stored_etfci [8];
  logic [1:0] tti_count [8];

  logic [1:0] count_next;
  logic [2:0] rsn_sum;
  logic [1:0] rsn_expected;
  logic       combine;

  assign count_next   = count_up(tti_count[tti_process]);
  assign rsn_sum      = {1'b0, stored_rsn[tti_process]} + {1'b0, count_next};
  assign rsn_expected = rsn_sum[2] ? 2'd3 : rsn_sum[1:0];
  assign combine      = stored[tti_process]
                      & (result_rsn != 2'd0)
                      & (result_rsn == rsn_expected)
                      & (result_etfci == stored_etfci[tti_process]);

  logic       outcome_dtx;
  logic       outcome_drop;
  logic       outcome_combine;
  logic [1:0] outcome_count;

  always_ff @(posedge unit_clk) begin
    if (state == CHECK) begin
      outcome_dtx     <= result_dtx;
      outcome_drop    <= ~result_dtx & ~(tti_written & entry_accepted);
      outcome_combine <= combine;
      outcome_count   <= count_next;
    end
  end

  logic deliver;
  logic state_clk;

  assign commit  = (state == COMMIT);
  assign deliver = commit & ~outcome_dtx & ~outcome_drop;

  edch_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (commit | count_step | clear_valid),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // A ring write is never issued while a decision holds the lock, so the two updates
  // never meet. A count step touches only the count, so it can share a cycle with a
  // ring write.
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      for (int index = 0; index < 8; index++) begin
        stored_rsn[index]   <= 2'd0;
        stored_etfci[index] <= 7'd0;
        tti_count[index]    <= 2'd0;
      end
    end else if (commit) begin
      if (outcome_dtx) begin
        tti_count[tti_process] <= outcome_count;
      end else if (outcome_drop) begin
        stored[tti_process]    <= 1'b0;
        tti_count[tti_process] <= outcome_count;
      end else begin
        stored[tti_process]       <= 1'b1;
        stored_rsn[tti_process]   <= result_rsn;
        stored_etfci[tti_process] <= result_etfci;
        tti_count[tti_process]    <= 2'd0;
      end
    end else begin
      if (count_step) begin
        tti_count[order_process[0]] <= count_up(tti_count[order_process[0]]);
      end
      if (clear_valid) begin
        for (int index = 0; index < 8; index++) begin
          if (stored_etfci[index] == clear_etfci) begin
            stored[index] <= 1'b0;
          end
        end
      end
    end
  end

  assign be_harq_stored = stored;

  // BANK RELEASE
  assign release_valid = commit & ~deliver & tti_written;
  assign release_bank  = tti_bank;

  // PENDING PASS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid    <= 1'b0;
      be_drop_pulse <= 1'b0;
    end else begin
      be_drop_pulse <= commit & outcome_drop;
      if (deliver) begin
        pass_valid <= 1'b1;
      end else if (pass_taken) begin
        pass_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (deliver) begin
      pass_bank     <= tti_bank;
      pass_process  <= tti_process;
      pass_combine  <= outcome_combine;
      pass_code_set <= entry_code_set;
      pass_nt       <= entry_nt;
      pass_np       <= entry_np;
    end
  end

  // RESULT PORT
  // Port registers take the reset at a clock edge, so their gate stays open while the reset is asserted.
  logic port_clk;

  edch_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (~rst_n | commit | edpcch_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      edpcch_valid <= 1'b0;
      edpcch_data  <= 12'd0;
    end else begin
      edpcch_valid <= commit;
      if (commit) begin
        if (outcome_dtx) begin
          edpcch_data <= 12'h800;
        end else begin
          edpcch_data <= {1'b0, outcome_drop, result_happy, result_rsn, result_etfci};
        end
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !fe_tti_done | (state == IDLE));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !deliver | ~pass_valid | pass_taken);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(clear_valid & lock));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !decoder_start | (order_valid[0] & order_processed[0] & (order_process[0] == fe_tti_num[2:0])));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fe_tti_chip0 & order_valid[1] & ~order_pop));

endmodule
