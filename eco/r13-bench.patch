--- a/design.json
+++ b/design.json
@@ -78,10 +78,10 @@
       "+test=priority",
       "+test=hotspot",
       "+test=headers",
-      "+test=credits",
-      "+test=rateswitch",
+      "+test=credits,downstream_limit_zero",
+      "+test=rateswitch,resets_apart",
       "+test=reset_core",
-      "+test=reset_apb_marker",
+      "+test=reset_apb_marker,marker_with_beat,marker_at_hold_clear",
       "+test=registers"
     ]
   },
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
 
