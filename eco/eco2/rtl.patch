diff -ru a/rtl/mte.sv b/rtl/mte.sv
--- a/rtl/mte.sv
+++ b/rtl/mte.sv
@@ -63,6 +63,7 @@
 
     // Control
     logic run;
+    logic run_kept;
     logic abort_pulse;
     logic aligned_pulse;
     logic dropping;
@@ -186,6 +187,7 @@
         .in_rec_last       (in_rec_last),
         .in_ready          (in_ready),
         .run               (run),
+        .run_kept          (run_kept),
         .abort_pulse       (abort_pulse),
         .aligned_pulse     (aligned_pulse),
         .queue_almost_full (queue_almost_full),
@@ -420,6 +422,7 @@
         .ack_rdata      (bridge_rdata),
         .main_reset     (bridge_main_reset),
         .run            (run),
+        .run_kept       (run_kept),
         .abort_pulse    (abort_pulse),
         .aligned_pulse  (aligned_pulse),
         .dropping       (dropping),
diff -ru a/rtl/mte_input.sv b/rtl/mte_input.sv
--- a/rtl/mte_input.sv
+++ b/rtl/mte_input.sv
@@ -9,6 +9,7 @@
     input  logic         in_rec_last,
     output logic         in_ready,
     input  logic         run,
+    input  logic         run_kept,
     input  logic         abort_pulse,
     input  logic         aligned_pulse,
     input  logic         queue_almost_full,
@@ -233,11 +234,14 @@
     assign port_kept = accepting & ~record_dropping_next;
 
     // Decide next ready
-    // A drop after reset holds in_ready low until the engine is started.
-    assign drop_active_after = ~port_ends_record & record_dropping_next & (run | ~reset_drop_next);
+    // RUN as it stands after this edge decides, so in_ready falls with RUN
+    // and no beat can begin a record once the engine is stopped. A beat that
+    // in_ready lets in after that belongs to a begun record or to a drop. A
+    // drop after reset holds in_ready low until the engine is started.
+    assign drop_active_after = ~port_ends_record & record_dropping_next & (run_kept | ~reset_drop_next);
     assign begun_after = ~port_ends_record & (record_begun_next | port_kept);
     assign in_ready_next = drop_active_after
-                         | ((run | begun_after) & ~queue_almost_full & ~buffer_almost_full);
+                         | ((run_kept | begun_after) & ~queue_almost_full & ~buffer_almost_full);
 
     // Decide next idle
     assign input_idle_next = ~(beat_valid | close_record | record_begun_next | port_kept | run);
diff -ru a/rtl/mte_registers.sv b/rtl/mte_registers.sv
--- a/rtl/mte_registers.sv
+++ b/rtl/mte_registers.sv
@@ -12,6 +12,7 @@
     output logic [63:0] ack_rdata,
     output logic        main_reset,
     output logic        run,
+    output logic        run_kept,
     output logic        abort_pulse,
     output logic        aligned_pulse,
     input  logic        dropping,
@@ -246,6 +247,11 @@
         end
     end
 
+    // Tell whether RUN stays set at this edge
+    // A write that clears RUN, an abort among them, lowers in_ready at the
+    // edge where RUN falls, so that no record begins after it.
+    assign run_kept = run && !(control_write && !(req_wdata[0] && !req_wdata[1]));
+
     // Write the control register
     // ABORT wins over RUN and ALIGNED in one write.
     always_ff @(posedge clk or negedge rst_n) begin
