`timescale 1ns/1ps

// MACRO CLOCKS

// The macro and clock-gate checks are bound to kit cells, because the flattened netlists of the
// mutant and gate-level runs keep no other module names.

// A macro clock edge is allowed only with an access due, so that an idle macro draws no clock
// power. Before the first core reset the clock gates hold unknown or random states.
module nene_edch_macro_clock_check (
  input A_CLK,
  input A_MEN
);

  always @(posedge A_CLK) begin
    if (nene_edch_tb.core_checks_on && A_MEN !== 1'b1) begin
      $error("%m: macro clock edge at core cycle %0d with no access (A_MEN %b)", nene_edch_tb.cycle, A_MEN);
    end
  end

endmodule

bind RM_IHPSG13_1P_2048x64_c2_bm_bist nene_edch_macro_clock_check u_clock_check (.*);
bind RM_IHPSG13_1P_64x64_c2_bm_bist nene_edch_macro_clock_check u_clock_check (.*);

// TOP CLOCK GATES AT REST

// Once the run has drained, with no sample, frame or result left, the back-end gate and the
// ring-to-core control gate must stay closed. The two gates are found by their instance names,
// which the flattened netlists keep as text.
module nene_edch_rest_check (
  input GCLK
);

  localparam longint unsigned SETTLE_CYCLES = 200;

  bit watched = 1'b0;

  function automatic bit has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    watched = has_text($sformatf("%m"), "u_back.u_back_gate") || has_text($sformatf("%m"), "u_config.u_control_gate");
  end

  always @(posedge GCLK) begin
    if (watched && nene_edch_tb.quiet_running && nene_edch_tb.cycle > nene_edch_tb.quiet_start + SETTLE_CYCLES) begin
      $error("%m: clock edge at core cycle %0d, %0d cycles after the run drained", nene_edch_tb.cycle,
             nene_edch_tb.cycle - nene_edch_tb.quiet_start);
    end
  end

endmodule

bind sg13g2_slgcp_1 nene_edch_rest_check u_rest_check (.*);

// DELAY-LINE WINDOW

// Every sample is written twice, antenna 0 then antenna 1 in the next cycle. After the pair of
// an odd position come the reads of one chip, at most one for each finger, all of them within
// the 8 cycles that follow and before the next write. Both ports are compared half a cycle
// after their edges, when both have been sampled. Either clock edge needs an access, as above.
module nene_edch_delay_check (
  input       A_CLK,
  input       A_MEN,
  input       A_WEN,
  input [7:0] A_ADDR,
  input       B_CLK,
  input       B_MEN,
  input       B_WEN,
  input [7:0] B_ADDR
);

  localparam int READ_CYCLES = 8;

  localparam logic [1:0] PAIR_NONE = 2'd0;
  localparam logic [1:0] PAIR_HALF = 2'd1;
  localparam logic [1:0] PAIR_DONE = 2'd2;

  realtime a_time = -1.0;
  realtime b_time = -1.0;
  realtime checked_time = -1.0;
  logic a_enable = 1'b0;
  logic a_write = 1'b0;
  logic [7:0] a_address = '0;
  logic b_enable = 1'b0;
  logic b_write = 1'b0;
  logic [7:0] b_address = '0;

  logic [1:0] pair = PAIR_NONE;
  logic [6:0] position = '0;
  longint unsigned pair_cycle = 0;
  int reads = 0;

  always @(posedge A_CLK) begin
    a_time = $realtime;
    a_enable = A_MEN;
    a_write = A_WEN;
    a_address = A_ADDR;
    if (nene_edch_tb.core_checks_on && A_MEN !== 1'b1) begin
      $error("%m: port A clock edge at core cycle %0d with no access (A_MEN %b)", nene_edch_tb.cycle, A_MEN);
    end
  end

  always @(posedge B_CLK) begin
    b_time = $realtime;
    b_enable = B_MEN;
    b_write = B_WEN;
    b_address = B_ADDR;
    if (nene_edch_tb.core_checks_on && B_MEN !== 1'b1) begin
      $error("%m: port B clock edge at core cycle %0d with no access (B_MEN %b)", nene_edch_tb.cycle, B_MEN);
    end
  end

  task automatic check_read(input string port, input logic [7:0] address, input longint unsigned cycle);
    if (pair != PAIR_DONE) begin
      $error("%m: port %s reads %02h at core cycle %0d, between the two writes of position %0d",
             port, address, cycle, position);
    end else if (!position[0]) begin
      $error("%m: port %s reads %02h at core cycle %0d after the writes of even position %0d",
             port, address, cycle, position);
    end else if (cycle - pair_cycle > READ_CYCLES) begin
      $error("%m: port %s reads %02h at core cycle %0d, %0d cycles after the writes of position %0d",
             port, address, cycle, cycle - pair_cycle, position);
    end
    reads++;
    if (reads > nene_edch_tb.EXPECTED_FINGERS) begin
      $error("%m: %0d reads after the writes of position %0d, more than one for each finger", reads, position);
    end
  endtask

  task automatic check_cycle();
    realtime edge_time;
    longint unsigned cycle;
    bit a_now;
    bit b_now;

    edge_time = (a_time > b_time) ? a_time : b_time;
    cycle = nene_edch_tb.cycle;
    a_now = (a_time == edge_time) && a_enable === 1'b1;
    b_now = (b_time == edge_time) && b_enable === 1'b1;

    if (b_now && b_write !== 1'b0) begin
      $error("%m: port B writes at core cycle %0d", cycle);
    end

    if (a_now && a_write === 1'b1) begin
      if (b_now && b_address == a_address) begin
        $error("%m: port B reads address %02h in the cycle that port A writes it (core cycle %0d)", a_address, cycle);
      end else if (b_now) begin
        $error("%m: port B reads %02h in the cycle that port A writes %02h (core cycle %0d)", b_address, a_address, cycle);
      end
      if (!a_address[7]) begin
        if (pair == PAIR_HALF) begin
          $error("%m: antenna 0 of position %0d written before antenna 1 of position %0d (core cycle %0d)",
                 a_address[6:0], position, cycle);
        end
        pair = PAIR_HALF;
        position = a_address[6:0];
      end else begin
        if (pair != PAIR_HALF || a_address[6:0] != position || cycle != pair_cycle + 1) begin
          $error("%m: antenna 1 of position %0d written at core cycle %0d without antenna 0 in the cycle before",
                 a_address[6:0], cycle);
        end
        pair = PAIR_DONE;
        reads = 0;
      end
      pair_cycle = cycle;
    end else begin
      if (a_now) check_read("A", a_address, cycle);
      if (b_now) check_read("B", b_address, cycle);
    end
  endtask

  always @(negedge A_CLK or negedge B_CLK) begin
    if ($realtime != checked_time && nene_edch_tb.core_checks_on) begin
      checked_time = $realtime;
      check_cycle();
    end
  end

  // A core reset may cut a pair, because the macro clocks stop an edge before it
  always @(posedge nene_edch_tb.core_rst_n) begin
    pair = PAIR_NONE;
  end

endmodule

bind RM_IHPSG13_2P_256x16_c2_bm_bist nene_edch_delay_check u_delay_check (.*);

// SRAM WRAPPERS

// From here on the design's own assertions are repeated as always blocks, because sign-off's
// bench build evaluates no concurrent assertion.

// The macro's input registers may take the core reset only while its clock is stopped
module nene_edch_stopped_check (
  input logic rst_n,
  input logic macro_enable
);

  always @(negedge rst_n) begin
    if (macro_enable === 1'b1) begin
      $error("%m: the core reset fell with the macro clock enabled");
    end
  end

endmodule

bind edch_sram_2048x64 nene_edch_stopped_check u_stopped_check (.*);
bind edch_sram_etfci nene_edch_stopped_check u_stopped_check (.*);
bind edch_sram_delay nene_edch_stopped_check u_stopped_check (.rst_n(rst_n), .macro_enable(a_macro_enable | b_macro_enable));

module nene_edch_delay_wrapper_check (
  input logic       clk,
  input logic       rst_n,
  input logic       a_enable,
  input logic       a_write,
  input logic [7:0] a_address,
  input logic       b_enable,
  input logic [7:0] b_address
);

  always @(posedge clk) begin
    if (rst_n === 1'b1 && a_enable && a_write && b_enable && b_address == a_address) begin
      $error("%m: read and write of address %02h in one cycle", a_address);
    end
  end

endmodule

bind edch_sram_delay nene_edch_delay_wrapper_check u_wrapper_check (.*);

// HARQ STORE

// Every access stays in the words and the bank of the pass's process. An add and a read never
// meet in one cycle, and no word is read in the cycle that its write takes the macro.
module nene_edch_harq_check (
  input logic        unit_clk,
  input logic        rst_n,
  input logic [2:0]  harq_process,
  input logic [3:0]  access_enable,
  input logic        access_write,
  input logic [10:0] access_address,
  input logic        add_now,
  input logic        read_now,
  input logic [9:0]  word
);

  always @(posedge unit_clk) begin
    if (rst_n === 1'b1) begin
      if (|access_enable) begin
        if (access_address[9:0] >= 10'd960) begin
          $error("%m: access to word %0d, beyond the 960 of a process", access_address[9:0]);
        end
        if (access_address[10] != harq_process[0]) begin
          $error("%m: access to half %0d of a bank for process %0d", access_address[10], harq_process);
        end
        if (access_enable != 4'(1 << harq_process[2:1])) begin
          $error("%m: banks %b enabled for process %0d", access_enable, harq_process);
        end
      end
      if (add_now && read_now) begin
        $error("%m: an add and a read in one cycle");
      end
      if (read_now && (|access_enable) && access_write && access_address == {harq_process[0], word}) begin
        $error("%m: word %0d read while its write is still in the pipeline", word);
      end
    end
  end

endmodule

bind edch_harq nene_edch_harq_check u_harq_check (.*);

// SYMBOL BANKS

module nene_edch_symbol_check (
  input logic       clk,
  input logic       rst_n,
  input logic       read_enable,
  input logic       read_bank,
  input logic       fe_sym_we,
  input logic       fill_bank,
  input logic       close,
  input logic [1:0] release_banks,
  input logic [1:0] state0,
  input logic [1:0] state1
);

  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  logic [1:0] fill_state;
  logic [1:0] read_state;

  assign fill_state = fill_bank ? state1 : state0;
  assign read_state = read_bank ? state1 : state0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (read_enable && fe_sym_we && read_bank == fill_bank) $error("%m: read and write of bank %0d in one cycle", read_bank);
      if (fe_sym_we && fill_state != FILLING) $error("%m: symbol write to bank %0d, which is not filling", fill_bank);
      if (close && fill_state != FILLING) $error("%m: close of bank %0d, which is not filling", fill_bank);
      if (read_enable && read_state != FULL) $error("%m: read of bank %0d, which is not full", read_bank);
      if (release_banks[0] && state0 != FULL) $error("%m: release of bank 0, which is not full");
      if (release_banks[1] && state1 != FULL) $error("%m: release of bank 1, which is not full");
    end
  end

endmodule

bind edch_symbol_buf nene_edch_symbol_check u_symbol_check (
  .clk(clk), .rst_n(rst_n), .read_enable(read_enable), .read_bank(read_bank), .fe_sym_we(fe_sym_we),
  .fill_bank(fill_bank), .close(close), .release_banks(release_banks),
  .state0(2'(bank_state[0])), .state1(2'(bank_state[1]))
);

// BACK END

module nene_edch_decision_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] state,
  input logic       fe_tti_done,
  input logic       deliver,
  input logic       pass_valid,
  input logic       pass_taken,
  input logic       clear_valid,
  input logic       lock,
  input logic       decoder_start,
  input logic       order_valid0,
  input logic       order_valid1,
  input logic       order_processed0,
  input logic [2:0] order_process0,
  input logic [5:0] fe_tti_num,
  input logic       fe_tti_chip0,
  input logic       order_pop
);

  localparam logic [2:0] IDLE = 3'd0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (fe_tti_done && state != IDLE) $error("%m: TTI done while the decision is busy (state %0d)", state);
      if (deliver && pass_valid && !pass_taken) $error("%m: a pass delivered before the last one was taken");
      if (clear_valid && lock) $error("%m: a table clear while the entry is locked");
      if (decoder_start && !(order_valid0 && order_processed0 && order_process0 == fe_tti_num[2:0])) begin
        $error("%m: decoder started for TTI %0d out of order", fe_tti_num);
      end
      if (fe_tti_chip0 && order_valid1 && !order_pop) $error("%m: a third TTI ordered with two waiting");
    end
  end

endmodule

bind edch_backend_decision nene_edch_decision_check u_decision_check (
  .clk(clk), .rst_n(rst_n), .state(3'(state)), .fe_tti_done(fe_tti_done), .deliver(deliver),
  .pass_valid(pass_valid), .pass_taken(pass_taken), .clear_valid(clear_valid), .lock(lock),
  .decoder_start(decoder_start), .order_valid0(order_valid[0]), .order_valid1(order_valid[1]),
  .order_processed0(order_processed[0]), .order_process0(order_process[0]), .fe_tti_num(fe_tti_num),
  .fe_tti_chip0(fe_tti_chip0), .order_pop(order_pop)
);

module nene_edch_derate_check (
  input logic        unit_clk,
  input logic        rst_n,
  input logic        active,
  input logic [13:0] nt,
  input logic [14:0] np,
  input logic [16:0] error
);

  always @(posedge unit_clk) begin
    if (rst_n === 1'b1 && active) begin
      if ({1'b0, nt} < np) $error("%m: %0d punctured parities for %0d triplets", np, nt);
      if (error == 17'd0) $error("%m: puncturing error at zero while active");
    end
  end

endmodule

bind edch_backend_derate nene_edch_derate_check u_derate_check (.*);

module nene_edch_fifo_check (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic pop,
  input logic empty,
  input logic full
);

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (push && full && !pop) $error("%m: push into a full FIFO");
      if (pop && empty) $error("%m: pop from an empty FIFO");
    end
  end

endmodule

bind edch_backend_fifo nene_edch_fifo_check u_fifo_check (.*);

// FRONT END AND RING

module nene_edch_front_check (
  input logic clk,
  input logic rst_n,
  input logic fe_tti_chip0,
  input logic fe_chip0_processed,
  input logic tti_processed
);

  always @(posedge clk) begin
    if (rst_n === 1'b1 && fe_tti_chip0 && fe_chip0_processed != tti_processed) begin
      $error("%m: chip 0 reported with processed %b, TTI has %b", fe_chip0_processed, tti_processed);
    end
  end

endmodule

bind edch_front nene_edch_front_check u_front_check (.*);

// A held value is compared with the one of the edge before, as long as the hold lasts
module nene_edch_hold_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             hold,
  input logic [WIDTH-1:0] value
);

  logic held = 1'b0;
  logic [WIDTH-1:0] last_value;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && hold && held && value != last_value) begin
      $error("%m: value changed from %h to %h while held", last_value, value);
    end
    held = hold;
    last_value = value;
  end

endmodule

bind edch_config nene_edch_hold_check #(.WIDTH(33)) u_result_check (
  .clk(clk), .rst_n(rst_n), .hold(core_ack), .value({core_rdata, core_refused})
);

bind edch_ring nene_edch_hold_check #(.WIDTH(41)) u_request_check (
  .clk(clk), .rst_n(rst_n), .hold(ring_req), .value({address, data, read})
);
