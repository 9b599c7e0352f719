--- a/design.json
+++ b/design.json
@@ -82,7 +82,11 @@
       "+test=rateswitch",
       "+test=reset_core",
       "+test=reset_apb_marker",
-      "+test=registers"
+      "+test=registers",
+      "+test=marker_with_beat",
+      "+test=marker_at_hold_clear",
+      "+test=downstream_limit_zero",
+      "+test=resets_apart"
     ]
   },
   "spec": "doc/plan.rst",
--- a/Makefile
+++ b/Makefile
@@ -388,7 +388,7 @@
 BENCH_SEED = 1
 BENCH_PLUSARGS = +period_ns=1.0
 BENCH_RUNS = workload latency multicast distribution priority hotspot headers credits rateswitch \
-  reset_core reset_apb_marker registers
+  reset_core reset_apb_marker registers marker_with_beat marker_at_hold_clear downstream_limit_zero resets_apart
 BENCH_FILES = model/sheki_se_model_pkg.sv tb/sheki_se_tb.sv rtl/se_pkg.sv \
   $(filter-out rtl/se_pkg.sv,$(RTL_FILES)) macros/fakeregfile_128x64.sv
 
