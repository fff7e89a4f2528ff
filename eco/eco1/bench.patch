--- a/tb/nene_edch_tb.sv
+++ b/tb/nene_edch_tb.sv
@@ -15,6 +15,10 @@
   localparam longint unsigned RING_QUIET_CYCLES = 80;
   localparam longint unsigned QUIET_CYCLES = 2000;
   localparam int FIRST_RESET_CYCLES = 20;
+  localparam int TTI_SAMPLES = 15360;
+  localparam int CHIP0_POSITION = 127;
+  localparam int LAST_CHIP_POSITION = 125;     // chip 7,679, in the next TTI
+  localparam longint unsigned DECISION_LIMIT = 2000;    // E-DPCCH values are held this long for the decision
   localparam int FIRST_RING_RESET_CYCLES = 6;
 
   localparam logic [3:0] OP_SAMPLE = 4'd1;
@@ -1076,6 +1080,59 @@
     end
   endtask
 
+  // TTIS IN FLIGHT
+
+  // The bench follows the TTI position counter from the samples that the block takes. A TTI is
+  // in flight from its chip 0 to its chip 7,679, also across an early start marker, and every
+  // E-DPCCH result must take the oldest chip-7,679 event of the last DECISION_LIMIT cycles that
+  // no result has taken. Unprocessed TTIs leave their events untaken, so a second decision of
+  // one TTI, or one at a chip event outside flight, finds none.
+  bit tti_known = 1'b0;
+  bit tti_in_flight = 1'b0;
+  int tti_position = 0;
+  longint unsigned tti_end_edges [$];
+  int tti_ends_seen = 0;
+
+  task automatic track_flight();
+    if (core_in_reset || !core_accept_now) begin
+      if (core_in_reset) begin
+        tti_known = 1'b0;
+        tti_in_flight = 1'b0;
+        tti_end_edges.delete();
+      end
+      return;
+    end
+
+    if (edpcch_valid) begin
+      while (tti_end_edges.size() != 0 && cycle - tti_end_edges[0] > DECISION_LIMIT) begin
+        void'(tti_end_edges.pop_front());
+      end
+      if (tti_end_edges.size() == 0) begin
+        fail($sformatf("E-DPCCH result %0d (%s) follows no chip 7,679 of a TTI in flight within %0d cycles: a TTI decided twice or decided outside flight",
+                       edpcch_index, edpcch_text(edpcch_data), DECISION_LIMIT));
+      end else begin
+        void'(tti_end_edges.pop_front());
+      end
+    end
+
+    if (smp_valid) begin
+      if (smp_tti_start) begin
+        tti_position = 0;
+        tti_known = 1'b1;
+      end else if (tti_known) begin
+        tti_position = (tti_position + 1) % TTI_SAMPLES;
+      end
+      if (tti_known && tti_position == CHIP0_POSITION) begin
+        tti_in_flight = 1'b1;
+      end
+      if (tti_known && tti_position == LAST_CHIP_POSITION && tti_in_flight) begin
+        tti_in_flight = 1'b0;
+        tti_end_edges.push_back(cycle);
+        tti_ends_seen++;
+      end
+    end
+  endtask
+
   task automatic step_player();
     logic [63:0] word;
     logic [3:0] op;
@@ -1157,6 +1214,7 @@
     if (!finished) begin
       $display("checked: %0d E-DPCCH results, %0d triplets (%0d more cut off by a core reset), %0d pass-through transfers, %0d ring steps (%0d refused, %0d lost in a ring reset)",
                edpcch_index, sb_index - sb_skipped, sb_skipped, cs_checked, ring_steps_done, refusals_total, ring_lost);
+      $display("checked: %0d TTIs ended in flight for %0d E-DPCCH results", tti_ends_seen, edpcch_index);
       if (sweep_running != 0) begin
         $display("sweep %0d: %0d reads after a reset gave the new value and %0d the old one", sweep_running,
                  sweep_new_values, sweep_old_values);
@@ -1182,6 +1240,7 @@
       core_accept_now = !core_was_in_reset && !core_in_reset;
       core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
 
+      if (core_checks_on) track_flight();
       if (core_checks_on) check_core_outputs();
 
       // what the pass-through sampled at this edge
