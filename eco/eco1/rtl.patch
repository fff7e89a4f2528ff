diff -ruN orig/rtl/edch_back.sv src/rtl/edch_back.sv
--- orig/rtl/edch_back.sv
+++ src/rtl/edch_back.sv
@@ -15,6 +15,7 @@
   input  logic [10:0]  fe_sym_addr,
   input  logic [59:0]  fe_sym_wdata,
   input  logic         fe_tti_done,
+  input  logic         fe_tti_cut,
   input  logic [5:0]   fe_tti_num,
   input  logic         fe_tti_written,
   input  logic [1:0]   fe_tti_code_set,
@@ -74,6 +75,7 @@
     .memory_enable  (memory_enable),
     .fe_tti_open    (fe_tti_open),
     .fe_tti_done    (fe_tti_done),
+    .fe_tti_cut     (fe_tti_cut),
     .fe_tti_written (fe_tti_written),
     .fe_sym_we      (fe_sym_we),
     .fe_sym_addr    (fe_sym_addr),
@@ -131,6 +133,7 @@
     .fe_chip0_process    (fe_chip0_process),
     .fe_chip0_processed  (fe_chip0_processed),
     .fe_tti_done         (fe_tti_done),
+    .fe_tti_cut          (fe_tti_cut),
     .fe_tti_num          (fe_tti_num),
     .fe_tti_written      (fe_tti_written),
     .fe_tti_code_set     (fe_tti_code_set),
diff -ruN orig/rtl/edch_backend.sv src/rtl/edch_backend.sv
--- orig/rtl/edch_backend.sv
+++ src/rtl/edch_backend.sv
@@ -10,6 +10,7 @@
   input  logic [2:0]   fe_chip0_process,
   input  logic         fe_chip0_processed,
   input  logic         fe_tti_done,
+  input  logic         fe_tti_cut,
   input  logic [5:0]   fe_tti_num,
   input  logic         fe_tti_written,
   input  logic [1:0]   fe_tti_code_set,
@@ -92,6 +93,7 @@
     .fe_chip0_process   (fe_chip0_process),
     .fe_chip0_processed (fe_chip0_processed),
     .fe_tti_done        (fe_tti_done),
+    .fe_tti_cut         (fe_tti_cut),
     .fe_tti_num         (fe_tti_num),
     .fe_tti_written     (fe_tti_written),
     .fe_tti_code_set    (fe_tti_code_set),
diff -ruN orig/rtl/edch_backend_decision.sv src/rtl/edch_backend_decision.sv
--- orig/rtl/edch_backend_decision.sv
+++ src/rtl/edch_backend_decision.sv
@@ -11,6 +11,7 @@
 
   // front end, with fe_tti_done
   input  logic        fe_tti_done,
+  input  logic        fe_tti_cut,
   input  logic [5:0]  fe_tti_num,
   input  logic        fe_tti_written,
   input  logic [1:0]  fe_tti_code_set,
@@ -116,7 +117,29 @@
     end
   end
 
+  // CUT OF THE TTI DECIDED
+  // Taken at every hand-over on a gate of its own, so that it changes only then.
+  logic cut_clk;
+  logic cut_decided;
+
+  edch_clock_gate u_cut_gate (
+    .clk         (clk),
+    .enable      (fe_tti_done),
+    .test_enable (scan_en),
+    .gated_clk   (cut_clk)
+  );
+
+  always_ff @(posedge cut_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cut_decided <= 1'b0;
+    end else begin
+      cut_decided <= fe_tti_cut;
+    end
+  end
+
   // TTI RECORD
+  // A cut TTI is reported as DTX and its bank is already free, so it is
+  // recorded as not written and releases nothing at its decision.
   logic [2:0]  tti_process;
   logic        tti_written;
   logic [1:0]  tti_code_set;
@@ -130,12 +153,12 @@
   always_ff @(posedge unit_clk) begin
     if (decoder_start) begin
       tti_process  <= fe_tti_num[2:0];
-      tti_written  <= fe_tti_written;
+      tti_written  <= fe_tti_written & ~fe_tti_cut;
       tti_code_set <= fe_tti_code_set;
       tti_bank     <= fill_bank;
     end
     if (lookup_request) begin
-      result_dtx   <= decoder_dtx;
+      result_dtx   <= decoder_dtx | cut_decided;
       result_etfci <= decoder_etfci;
       result_rsn   <= decoder_rsn;
       result_happy <= decoder_happy;
diff -ruN orig/rtl/edch_front.sv src/rtl/edch_front.sv
--- orig/rtl/edch_front.sv
+++ src/rtl/edch_front.sv
@@ -30,6 +30,7 @@
   output logic [10:0]              fe_sym_addr,
   output logic [59:0]              fe_sym_wdata,
   output logic                     fe_tti_done,
+  output logic                     fe_tti_cut,
   output logic [5:0]               fe_tti_num,
   output logic                     fe_tti_written,
   output logic [1:0]               fe_tti_code_set,
@@ -66,6 +67,7 @@
   logic [12:0] chip_index;
   logic [5:0]  tti_num;
   logic        code_valid;
+  logic        early_start;
 
   edch_sample_in u_sample_in (
     .clk             (clk),
@@ -86,7 +88,9 @@
     .tti_num         (tti_num),
     .code_valid      (code_valid),
     .chip0_pulse     (fe_tti_chip0),
-    .chip0_processed (fe_chip0_processed)
+    .chip0_processed (fe_chip0_processed),
+    .early_start     (early_start),
+    .cut_ended       (fe_tti_cut)
   );
 
   assign fe_chip0_process = tti_num[2:0];
@@ -131,6 +135,7 @@
     .chip_index         (chip_index),
     .tti_num            (tti_num),
     .code_valid         (code_valid),
+    .early_start        (early_start),
     .front_on           (front_on),
     .cfg_code_set_max   (cfg_code_set_max),
     .cfg_est_shift      (cfg_est_shift),
diff -ruN orig/rtl/edch_front_control.sv src/rtl/edch_front_control.sv
--- orig/rtl/edch_front_control.sv
+++ src/rtl/edch_front_control.sv
@@ -11,6 +11,7 @@
   input  logic [12:0] chip_index,
   input  logic [5:0]  tti_num,
   input  logic        code_valid,
+  input  logic        early_start,
   input  logic        front_on,
   input  logic [1:0]  cfg_code_set_max,
   input  logic [3:0]  cfg_est_shift,
@@ -124,7 +125,7 @@
       subframe             <= 3'(tti_num % 6'd5);
       chip_slot            <= slot_decode;
       chip_symbol_in_slot  <= symbol_in_slot_decode;
-      chip_slot_first_pair <= (chip_index[7:0] == 8'd1) & (symbol_in_slot_decode == 4'd0);
+      chip_slot_first_pair <= ((chip_index[7:0] == 8'd1) & (symbol_in_slot_decode == 4'd0)) | ((chip_index == 13'd0) & early_start);
       chip_symbol_first    <= chip_index[7:1] == 7'd0;
       chip_symbol_last     <= chip_index[7:1] == 7'd127;
       chip_second_half     <= chip_index[7];
@@ -268,6 +269,9 @@
     end
   end
 
+  // After an early start marker the weight update also runs at chip 0, which
+  // clears every finger's pilot sums, so slot 0 is weighted with a zero estimate.
+  // The last terms of the previous pair have loaded their weights by then.
   assign weight_update = chip_go & chip_slot_first_pair;
 
   // TERM SEQUENCE
diff -ruN orig/rtl/edch_sample_in.sv src/rtl/edch_sample_in.sv
--- orig/rtl/edch_sample_in.sv
+++ src/rtl/edch_sample_in.sv
@@ -21,7 +21,9 @@
   output logic [5:0]  tti_num,
   output logic        code_valid,
   output logic        chip0_pulse,     // chip 0 of every numbered TTI, front end on or off
-  output logic        chip0_processed
+  output logic        chip0_processed,
+  output logic        early_start,     // the TTI began at an early start marker
+  output logic        cut_ended        // cut of the TTI whose chip 7,679 came last
 );
 
   localparam logic [13:0] LAST_POSITION = 14'd15359;
@@ -77,7 +79,8 @@
   logic        count_clk;
   logic [13:0] tti_position;
   logic        tti_known;
-  logic        chips_started;
+  logic        chips_started;           // a TTI is in flight
+  logic        cut_flight;              // the TTI in flight was cut
   logic [7:0]  window_count;
 
   logic [13:0] position_next;
@@ -86,6 +89,9 @@
   logic        started_next;
   logic        event_next;
   logic        chip_zero_next;
+  logic        flight_end_next;
+  logic        at_last;
+  logic        early_marker;
   logic [12:0] pair_position;
   logic [12:0] index_next;
   logic [7:0]  window_next;
@@ -97,6 +103,9 @@
     .gated_clk   (count_clk)
   );
 
+  assign at_last      = tti_position == LAST_POSITION;
+  assign early_marker = start_q & ~at_last;
+
   always_comb begin
     position_next = tti_position + 14'd1;
     num_next      = tti_num;
@@ -105,7 +114,7 @@
       position_next = 14'd0;
       num_next      = num_q;
       known_next    = 1'b1;
-    end else if (tti_position == LAST_POSITION) begin
+    end else if (at_last) begin
       position_next = 14'd0;
       num_next      = (tti_num == 6'd39) ? 6'd0 : tti_num + 6'd1;
     end
@@ -116,8 +125,16 @@
   assign pair_position  = position_next[13:1];
   assign index_next     = (pair_position >= 13'd63) ? pair_position - 13'd63 : pair_position + 13'd7617;
   assign chip_zero_next = known_next & (position_next == 14'd127);
-  assign started_next   = chips_started | chip_zero_next;
-  assign event_next     = known_next & position_next[0] & ((position_next >= 14'd127) | chips_started);
+
+  // A TTI is in flight from its chip 0 to its chip 7,679, at position 125 of the
+  // next count. Positions below 127 give chip events only while one is in flight,
+  // so an early marker after chip 7,679 never despreads that TTI again. The chip
+  // index register holds 7,679 at positions 124 and 125, so the end is taken from
+  // it and the low position bit, which a metal-only change can reach in place of
+  // a 14-bit compare.
+  assign flight_end_next = ~start_q & ~tti_position[0] & (chip_index == 13'd7679);
+  assign started_next    = (chips_started | chip_zero_next) & ~flight_end_next;
+  assign event_next      = known_next & position_next[0] & ((position_next >= 14'd127) | chips_started);
 
   // WINDOW
   always_comb begin
@@ -135,6 +152,9 @@
       tti_num       <= 6'd0;
       tti_known     <= 1'b0;
       chips_started <= 1'b0;
+      cut_flight    <= 1'b0;
+      cut_ended     <= 1'b0;
+      early_start   <= 1'b0;
       chip_event    <= 1'b0;
       chip_index    <= 13'd0;
       window_count  <= 8'd0;
@@ -152,6 +172,22 @@
       end else if (chip_zero_next) begin
         code_valid <= window_next[7];
       end
+
+      // The cut of a TTI moves on at its chip 7,679, so that it waits there for
+      // the hand-over while the next TTI may already be in flight.
+      if (early_marker) begin
+        cut_flight <= chips_started;
+      end else if (chip_zero_next) begin
+        cut_flight <= 1'b0;
+      end
+      if (flight_end_next) begin
+        cut_ended <= cut_flight;
+      end
+      if (at_last) begin
+        early_start <= 1'b0;
+      end else if (start_q) begin
+        early_start <= 1'b1;
+      end
     end
   end
 
diff -ruN orig/rtl/edch_symbol_buf.sv src/rtl/edch_symbol_buf.sv
--- orig/rtl/edch_symbol_buf.sv
+++ src/rtl/edch_symbol_buf.sv
@@ -8,6 +8,7 @@
   // front end
   input  logic        fe_tti_open,
   input  logic        fe_tti_done,
+  input  logic        fe_tti_cut,     // the TTI that fe_tti_done closes was cut short
   input  logic        fe_tti_written,
   input  logic        fe_sym_we,
   input  logic [10:0] fe_sym_addr,
@@ -51,8 +52,9 @@
   always_comb begin
     for (int bank = 0; bank < 2; bank++) begin
       bank_next[bank] = bank_state[bank];
+      // Nothing of a cut TTI is read, so its bank is given back at once.
       if (close & (fill_bank == 1'(bank)) & (bank_state[bank] == FILLING)) begin
-        bank_next[bank] = FULL;
+        bank_next[bank] = fe_tti_cut ? FREE : FULL;
       end
       if (release_banks[bank]) begin
         bank_next[bank] = FREE;
diff -ruN orig/rtl/nene_edch.sv src/rtl/nene_edch.sv
--- orig/rtl/nene_edch.sv
+++ src/rtl/nene_edch.sv
@@ -150,6 +150,7 @@
   logic [10:0]  fe_sym_addr;
   logic [59:0]  fe_sym_wdata;
   logic         fe_tti_done;
+  logic         fe_tti_cut;
   logic [5:0]   fe_tti_num;
   logic         fe_tti_written;
   logic [1:0]   fe_tti_code_set;
@@ -183,6 +184,7 @@
     .fe_sym_addr        (fe_sym_addr),
     .fe_sym_wdata       (fe_sym_wdata),
     .fe_tti_done        (fe_tti_done),
+    .fe_tti_cut         (fe_tti_cut),
     .fe_tti_num         (fe_tti_num),
     .fe_tti_written     (fe_tti_written),
     .fe_tti_code_set    (fe_tti_code_set),
@@ -204,6 +206,7 @@
     .fe_sym_addr        (fe_sym_addr),
     .fe_sym_wdata       (fe_sym_wdata),
     .fe_tti_done        (fe_tti_done),
+    .fe_tti_cut         (fe_tti_cut),
     .fe_tti_num         (fe_tti_num),
     .fe_tti_written     (fe_tti_written),
     .fe_tti_code_set    (fe_tti_code_set),
