diff -ruN a/rtl/se_cell_phase.sv b/rtl/se_cell_phase.sv
--- a/rtl/se_cell_phase.sv
+++ b/rtl/se_cell_phase.sv
@@ -3,8 +3,11 @@
   input  logic       reset_n,
   input  logic       slot_marker,
   input  logic       drained,
+  input  logic       hold,
+  input  logic       ingress_beat,
   output logic [2:0] phase,
   output logic [2:0] next_phase,
+  output logic       phase_loaded,
   output logic       started,
   output logic       slot_error
 );
@@ -13,6 +16,7 @@
 
   logic       marker_register;
   logic [3:0] wait_count;
+  logic       phase_free;
   logic       marker_load;
   logic       marker_late;
   logic       start_timeout;
@@ -28,8 +32,11 @@
     end
   end
 
-  assign marker_load = marker_register && (!started || drained);
-  assign marker_late = marker_register && started && !drained && phase != 3'd0;
+  // drained describes the cycle before, so the beats captured with the marker and a select in this cycle
+  // are ruled out here
+  assign phase_free = drained && hold && !ingress_beat;
+  assign marker_load = marker_register && (!started || phase_free);
+  assign marker_late = marker_register && started && !phase_free && phase != 3'd0;
   assign start_timeout = !started && !marker_register && wait_count == 4'(START_WAIT - 1);
 
   // units keep their own decoded copies of the phase, loaded from the next value
@@ -47,6 +54,15 @@
     phase <= next_phase;
   end
 
+  // the selects of the first cycle of a new phase were decoded from the old one
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      phase_loaded <= 1'b0;
+    end else begin
+      phase_loaded <= marker_load;
+    end
+  end
+
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       started <= 1'b0;
diff -ruN a/rtl/se_output_scheduler.sv b/rtl/se_output_scheduler.sv
--- a/rtl/se_output_scheduler.sv
+++ b/rtl/se_output_scheduler.sv
@@ -4,6 +4,7 @@
   input  logic        clock,
   input  logic        reset_n,
   input  logic [2:0]  next_phase,
+  input  logic        phase_loaded,
   input  logic        hold,
   input  logic [4:0]  downstream_limit,
   input  logic [7:0]  egress_credit,
@@ -467,7 +468,8 @@
     );
   end
 
-  // candidate heads of the output that selects next cycle
+  // candidate heads of the output that selects next cycle. a registered pulse stands for a credit only below a
+  // nonzero limit, since the count takes it capped
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       candidate_high_valid <= 1'b0;
@@ -476,7 +478,7 @@
     end else begin
       candidate_high_valid <= next_stored_high || next_staged_high[0] || next_staged_high[1];
       candidate_low_valid <= next_stored_low || next_staged_low[0] || next_staged_low[1];
-      candidate_credit <= ((credit_nonzero | credit_register) & next_select_output) != 8'd0;
+      candidate_credit <= downstream_limit != 5'd0 && ((credit_nonzero | credit_register) & next_select_output) != 8'd0;
     end
   end
 
@@ -532,7 +534,7 @@
                    : (hit_select_high[0] ? staged_slot[0] : staged_slot[1]);
   assign low_slot = candidate_low_valid ? candidate_low_slot
                   : (hit_select_low[0] ? staged_slot[0] : staged_slot[1]);
-  assign select_valid = candidate_credit && !hold && (high_available || low_available);
+  assign select_valid = candidate_credit && !hold && !phase_loaded && (high_available || low_available);
   assign select_high = high_available;
   assign select_slot = high_available ? high_slot : low_slot;
   assign high_copy = candidate_high_valid ? candidate_high_copy
diff -ruN a/rtl/sheki_se.sv b/rtl/sheki_se.sv
--- a/rtl/sheki_se.sv
+++ b/rtl/sheki_se.sv
@@ -88,6 +88,7 @@
   logic         ev_switch_error;
   logic [2:0]   phase;
   logic [2:0]   next_phase;
+  logic         phase_loaded;
   logic         started;
   logic         ev_slot_error;
 
@@ -313,8 +314,11 @@
     .reset_n(core_reset_sync_n),
     .slot_marker(ingress_slot),
     .drained(drained),
+    .hold(hold),
+    .ingress_beat(beat_valid != 8'd0),
     .phase(phase),
     .next_phase(next_phase),
+    .phase_loaded(phase_loaded),
     .started(started),
     .slot_error(ev_slot_error)
   );
@@ -454,6 +458,7 @@
     .clock(clk_core),
     .reset_n(core_reset_sync_n),
     .next_phase(next_phase),
+    .phase_loaded(phase_loaded),
     .hold(hold),
     .downstream_limit(cfg_downstream_limit),
     .egress_credit(egress_credit),
