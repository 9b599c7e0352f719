diff --git a/rtl/se_apb_regs.sv b/rtl/se_apb_regs.sv
index 6b49945..2e5e5b5 100644
--- a/rtl/se_apb_regs.sv
+++ b/rtl/se_apb_regs.sv
@@ -48,7 +48,7 @@ module se_apb_regs (
   input  logic        ev_switch_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5345_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5345_0002;
   localparam int COUNTERS = 42;
   localparam int SLOT_ERROR_COUNTER = 40;
   localparam int SWITCH_ERROR_COUNTER = 41;
diff --git a/rtl/se_output_scheduler.sv b/rtl/se_output_scheduler.sv
index cde5fba..b1edcb3 100644
--- a/rtl/se_output_scheduler.sv
+++ b/rtl/se_output_scheduler.sv
@@ -19,6 +19,7 @@ module se_output_scheduler #(
   input  logic [15:0] head_stage,
   input  logic [63:0] head_mask,
   output logic [7:0]  pop,
+  output logic        staging_active,
 
   output logic [1:0]  lane_enqueue,
   output logic [1:0]  lane_discard,
@@ -155,6 +156,7 @@ module se_output_scheduler #(
 
   logic [7:0]  credit_register;
   logic [4:0]  credit_count [8];
+  logic        staging_change;
 
   // the phase is decoded a cycle ahead into the selects of this unit
   always_ff @(posedge clock) begin
@@ -387,6 +389,16 @@ module se_output_scheduler #(
     end
   end
 
+  // staging not yet still: a staging or discard, a head held back, or the token or its reservation moving.
+  // registered, because the terms come from every ingress port and the rate control sits apart
+  assign staging_change = lane_enqueue != 2'd0 || lane_discard != 2'd0 || (head_valid & ~head_stageable) != 8'd0
+                       || reserved_owner != holder || reserved_high_seen != reserved_high
+                       || reserved_low_seen != reserved_low;
+
+  always_ff @(posedge clock) begin
+    staging_active <= staging_change;
+  end
+
   // a staged descriptor that the next select may take
   always_ff @(posedge clock) begin
     if (!reset_n) begin
diff --git a/rtl/se_rate_control.sv b/rtl/se_rate_control.sv
index 6375062..abe60c1 100644
--- a/rtl/se_rate_control.sv
+++ b/rtl/se_rate_control.sv
@@ -8,6 +8,7 @@ module se_rate_control (
   input  logic [7:0] egress_credit,
   input  logic       egress_idle,
   input  logic       credits_settled,
+  input  logic       staging_active,
   input  logic       rate_select,
   input  logic       active_rate,
   output logic       hold,
@@ -26,9 +27,9 @@ module se_rate_control (
   assign hold = cfg_hold;
   assign link_activity = |ingress_valid || |egress_credit;
 
-  // quiet links
+  // quiet cycles: hold set, links quiet and staging still, so that no free and no credit can follow
   always_ff @(posedge clock) begin
-    if (!reset_n || link_activity) begin
+    if (!reset_n || !cfg_hold || link_activity || staging_active) begin
       quiet_count <= '0;
     end else if (quiet_count != 5'(QUIET_CYCLES)) begin
       quiet_count <= quiet_count + 5'd1;
diff --git a/rtl/sheki_se.sv b/rtl/sheki_se.sv
index 854027c..47e6840 100644
--- a/rtl/sheki_se.sv
+++ b/rtl/sheki_se.sv
@@ -164,6 +164,7 @@ module sheki_se #(
   logic [7:0]   credit_seen;
 
   logic         credits_settled;
+  logic         staging_active;
   logic [39:0]  held_count;
   logic [39:0]  upstream_count;
   logic [7:0]   ev_cell_in;
@@ -257,6 +258,7 @@ module sheki_se #(
     .egress_credit(credit_seen),
     .egress_idle(egress_busy == 8'd0),
     .credits_settled(credits_settled),
+    .staging_active(staging_active),
     .rate_select(rate_select),
     .active_rate(active_rate),
     .hold(hold),
@@ -466,6 +468,7 @@ module sheki_se #(
     .head_stage(head_stage),
     .head_mask(head_mask),
     .pop(pop),
+    .staging_active(staging_active),
     .lane_enqueue(lane_enqueue),
     .lane_discard(lane_discard),
     .lane_port(lane_port),
