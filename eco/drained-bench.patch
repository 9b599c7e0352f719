diff --git a/scripts/rate_switch.mk b/scripts/rate_switch.mk
index c84550a..07a32d6 100644
--- a/scripts/rate_switch.mk
+++ b/scripts/rate_switch.mk
@@ -6,9 +6,12 @@ RATE_SWITCH_NETLIST ?= $(BUILD)/final/$(DESIGN_NAME).v
 RATE_SWITCH_DIR = $(BUILD)/rate_switch
 RATE_SWITCH_TOP = rate_switch_top
 RATE_SWITCH_THREADS ?= 3
-RATE_SWITCH_CASES = short_phase slow_switch bad_cells late_credit
+RATE_SWITCH_CASES = short_phase slow_switch bad_cells late_credit slow_drain drained_credit lone_reset_feeder
 RATE_SWITCH_CASE_DIR = tests/cases
 
+# direct runs of the top, on the first seed and the bench's own clk_slow
+RATE_SWITCH_DIRECT ?= discard_behind full_queue lone_reset lone_reset_distribution
+
 # runs: testbench seeds, and the first rising edge of clk_slow in ps after the
 # first one of clk_fast
 RATE_SWITCH_SEEDS ?= 1 2 3 4
@@ -24,9 +27,10 @@ RATE_SWITCH_STAGE = $(notdir $(patsubst %/,%,$(dir $(RATE_SWITCH_NETLIST))))
 RATE_SWITCH_RTL_RUNS = $(foreach seed,$(RATE_SWITCH_SEEDS),\
   $(foreach offset,$(RATE_SWITCH_OFFSETS),rtl_seed$(seed)_offset$(offset)))
 RATE_SWITCH_NETLIST_RUNS = $(foreach start,$(RATE_SWITCH_STARTS),$(foreach offset,$(RATE_SWITCH_NETLIST_OFFSETS),\
-  netlist_$(RATE_SWITCH_STAGE)_$(start)_seed$(RATE_SWITCH_NETLIST_SEED)_offset$(offset)))
+  netlist_$(RATE_SWITCH_STAGE)_$(start)_seed$(RATE_SWITCH_NETLIST_SEED)_offset$(offset))) \
+  $(addprefix netlist_$(RATE_SWITCH_STAGE)_direct_,$(RATE_SWITCH_DIRECT))
 
-.PHONY: rate-switch rate-switch-netlist rate-switch-case
+.PHONY: rate-switch rate-switch-direct rate-switch-netlist rate-switch-case rate-switch-release
 
 # kit cell models: rvt as the kit gives them, lvt and slvt as run-time copies
 # with the suffix changed, since the three thresholds share every function
@@ -63,6 +67,17 @@ $(RATE_SWITCH_DIR)/rtl_%.status: FORCE
 	@$(call run_rate_switch_rtl,$(RATE_SWITCH_DIR)/rtl.f,,$(rate_switch_seed),$(rate_switch_plusargs),$(@:.status=.log)); \
 	  echo $$? > $@
 
+$(RATE_SWITCH_DIR)/direct_%.status: FORCE
+	@$(call run_rate_switch_rtl,$(RATE_SWITCH_DIR)/rtl.f,,$(firstword $(RATE_SWITCH_SEEDS)),\
+	  +direct=$* +edge_log=$(@:.status=_edges.txt),$(@:.status=.log)); \
+	  echo $$? > $@
+
+# a direct run on a netlist starts from X
+$(RATE_SWITCH_DIR)/netlist_$(RATE_SWITCH_STAGE)_direct_%.status: FORCE
+	@$(call run_rate_switch_netlist,$(RATE_SWITCH_DIR)/netlist.f,$(RATE_SWITCH_CELLS),x,$(RATE_SWITCH_NETLIST_SEED),\
+	  +direct=$* +edge_log=$(@:.status=_edges.txt),$(@:.status=.log)); \
+	  echo $$? > $@
+
 $(RATE_SWITCH_DIR)/netlist_$(RATE_SWITCH_STAGE)_%.status: FORCE
 	@$(call run_rate_switch_netlist,$(RATE_SWITCH_DIR)/netlist.f,$(RATE_SWITCH_CELLS),$(rate_switch_start),$(rate_switch_seed),\
 	  $(rate_switch_plusargs),$(@:.status=.log)); \
@@ -76,7 +91,7 @@ failed=0; \
 for run in $(1); do \
   log=$(RATE_SWITCH_DIR)/$$run.log; \
   status=$$(cat $(RATE_SWITCH_DIR)/$$run.status 2>/dev/null || echo none); \
-  figures=$$(sed -n 's/^FIGURE \(switches\|worst_switch_slow_cycles\|shortest_phase_ps\|lost\|duplicated\|reordered\) /\1 /p' \
+  figures=$$(sed -n 's/^FIGURE \(switches\|worst_switch_slow_cycles\|shortest_phase_ps\|late_credits\|worst_drain_cycles\|lost\|duplicated\|reordered\) /\1 /p' \
     $$log 2>/dev/null | paste -s -d ' '); \
   if [ "$$status" = 0 ] && grep -q "^BENCH PASS" $$log && grep -q "^RATE SWITCH PASS" $$log; then \
     echo "rate switch $$run: pass ($$figures)"; \
@@ -87,12 +102,23 @@ for run in $(1); do \
 done
 endef
 
+RATE_SWITCH_DIRECT_RUNS = $(addprefix direct_,$(RATE_SWITCH_DIRECT))
+
 rate-switch:
 	$(call rate_switch_list,$(RATE_SWITCH_DIR)/rtl.f,$(RATE_SWITCH_RTL_FILES))
 	@rm -f $(RATE_SWITCH_DIR)/rtl_*.status $(RATE_SWITCH_DIR)/rtl_*.log
+	@rm -f $(RATE_SWITCH_DIR)/direct_*.status $(RATE_SWITCH_DIR)/direct_*.log
+	@$(MAKE) --no-print-directory -j $(RATE_SWITCH_THREADS) \
+	  $(patsubst %,$(RATE_SWITCH_DIR)/%.status,$(RATE_SWITCH_RTL_RUNS) $(RATE_SWITCH_DIRECT_RUNS)) || true
+	@$(call rate_switch_verdicts,$(RATE_SWITCH_RTL_RUNS) $(RATE_SWITCH_DIRECT_RUNS)); \
+	  exit $$failed
+
+rate-switch-direct:
+	$(call rate_switch_list,$(RATE_SWITCH_DIR)/rtl.f,$(RATE_SWITCH_RTL_FILES))
+	@rm -f $(RATE_SWITCH_DIR)/direct_*.status $(RATE_SWITCH_DIR)/direct_*.log
 	@$(MAKE) --no-print-directory -j $(RATE_SWITCH_THREADS) \
-	  $(patsubst %,$(RATE_SWITCH_DIR)/%.status,$(RATE_SWITCH_RTL_RUNS)) || true
-	@$(call rate_switch_verdicts,$(RATE_SWITCH_RTL_RUNS)); \
+	  $(patsubst %,$(RATE_SWITCH_DIR)/%.status,$(RATE_SWITCH_DIRECT_RUNS)) || true
+	@$(call rate_switch_verdicts,$(RATE_SWITCH_DIRECT_RUNS)); \
 	  exit $$failed
 
 # zero-delay: no SDF, so the phases are those of the sources as the gates pass them
@@ -106,8 +132,23 @@ rate-switch-netlist: $(RATE_SWITCH_CELLS)
 	@$(call rate_switch_verdicts,$(RATE_SWITCH_NETLIST_RUNS)); \
 	  exit $$failed
 
-# each case damages what the monitor sees of the RTL; it must end with 1, the
-# testbench must pass and exactly the checks that the case lists must fail
+# a run that must fail: it must reach the verdicts of both the monitor and the
+# testbench, end with 1 exactly when the monitor failed, and fail exactly the
+# checks of either that the list names
+# $(1): log, $(2): list of expected checks, $(3): name of the run
+define rate_switch_expect
+failed=$$(sed -En 's/^(RATE )?CHECK ([A-Za-z0-9_]+) FAIL .*/\2/p' $(1) | sort | tr '\n' ' '); \
+expected=$$(sort $(2) 2>/dev/null | tr '\n' ' '); \
+monitor=$$(grep -c "^RATE SWITCH FAIL" $(1)); \
+if [ ! -s $(2) ] || [ $$status -ne $$monitor ] || ! grep -q "^RATE SWITCH \(PASS\|FAIL\)" $(1) \
+    || ! grep -q "^BENCH \(PASS\|FAIL\)" $(1) || [ "$$failed" != "$$expected" ]; then \
+  echo "$(3): exit $$status, checks [$$failed] failed, expected [$$expected] ($(1))"; \
+  exit 1; \
+fi; \
+echo "$(3): failed as expected on $$(echo $$failed)"
+endef
+
+# each case damages what a monitor sees of the RTL, or the sequence that a run follows
 rate-switch-case:
 	$(call rate_switch_list,$(RATE_SWITCH_DIR)/rtl.f,$(RATE_SWITCH_RTL_FILES))
 	@for case in $(RATE_SWITCH_CASES); do \
@@ -115,11 +156,31 @@ rate-switch-case:
 	  define=RATE_SWITCH_$$(echo $$case | tr a-z A-Z); \
 	  $(call run_rate_switch_rtl,$(RATE_SWITCH_DIR)/rtl.f,$$define,$(firstword $(RATE_SWITCH_SEEDS)),,$$log); \
 	  status=$$?; \
-	  failed=$$(sed -n 's/^RATE CHECK \([a-z_]*\) FAIL .*/\1/p' $$log | sort | tr '\n' ' '); \
-	  expected=$$(sort $(RATE_SWITCH_CASE_DIR)/rate_switch_$$case.expected | tr '\n' ' '); \
-	  if [ $$status -ne 1 ] || ! grep -q "^BENCH PASS" $$log || [ "$$failed" != "$$expected" ]; then \
-	    echo "rate switch case $$case: exit $$status, checks [$$failed] failed, expected [$$expected] ($$log)"; \
-	    exit 1; \
-	  fi; \
-	  echo "rate switch case $$case: failed as expected on $$(echo $$failed)"; \
+	  $(call rate_switch_expect,$$log,$(RATE_SWITCH_CASE_DIR)/rate_switch_$$case.expected,rate switch case $$case); \
+	done
+
+# the tests of this tree on the RTL of release 1.0, whose drained can rise with a
+# credit still to come; RATE_SWITCH_RELEASE_RTL lists its files by absolute
+# path. The run under load and each direct run must fail on exactly the checks
+# of their lists
+RATE_SWITCH_RELEASE_RTL ?=
+RATE_SWITCH_RELEASE_CASE = $(RATE_SWITCH_CASE_DIR)/rate_switch_release_1_0
+RATE_SWITCH_RELEASE_FILES = model/sheki_se_model_pkg.sv tb/sheki_se_tb.sv \
+  $(filter %/se_pkg.sv,$(RATE_SWITCH_RELEASE_RTL)) $(filter-out %/se_pkg.sv,$(RATE_SWITCH_RELEASE_RTL)) \
+  macros/fakeregfile_128x64.sv tb/rate_switch_top.sv
+
+rate-switch-release:
+	@test -n "$(RATE_SWITCH_RELEASE_RTL)" || { echo "rate switch release: no RTL given in RATE_SWITCH_RELEASE_RTL"; exit 1; }
+	@for file in $(RATE_SWITCH_RELEASE_RTL); do \
+	  case $$file in /*) ;; *) echo "rate switch release: $$file is not an absolute path"; exit 1;; esac; \
+	  test -f $$file || { echo "rate switch release: no file $$file"; exit 1; }; \
+	done
+	$(call rate_switch_list,$(RATE_SWITCH_DIR)/release.f,$(RATE_SWITCH_RELEASE_FILES))
+	@for run in load $(RATE_SWITCH_DIRECT); do \
+	  log=$(RATE_SWITCH_DIR)/release_$$run.log; \
+	  if [ $$run = load ]; then plusargs=; list=$(RATE_SWITCH_RELEASE_CASE).expected; \
+	  else plusargs=+direct=$$run; list=$(RATE_SWITCH_RELEASE_CASE)_$$run.expected; fi; \
+	  $(call run_rate_switch_rtl,$(RATE_SWITCH_DIR)/release.f,,$(firstword $(RATE_SWITCH_SEEDS)),$$plusargs,$$log); \
+	  status=$$?; \
+	  $(call rate_switch_expect,$$log,$$list,rate switch release 1.0 $$run); \
 	done
diff --git a/tb/rate_switch_top.sv b/tb/rate_switch_top.sv
index b4e23e3..5f654b2 100644
--- a/tb/rate_switch_top.sv
+++ b/tb/rate_switch_top.sv
@@ -30,6 +30,7 @@ module rate_switch_top;
   wire rate_select = !u_bench.dut.\u_clock_mux.rate_select$_DFFE_PP0P_ .QN;
   wire active_rate = !u_bench.dut.\u_clock_mux.u_rate_sync.second_stage$_DFF_PP0_ .QN;
   wire drained = !u_bench.dut.\u_rate_control.drained$_SDFF_PP0_ .QN;
+  wire hold_set = !u_bench.dut.\u_registers.cfg_hold$_SDFFE_PP0P_ .QN;
 `else
   wire mux_clock = u_bench.dut.u_clock_mux.u_test_mux.u_select.Y;
   wire fast_gated = u_bench.dut.u_clock_mux.u_fast_gate.g_slvt.u_cell.GCLK;
@@ -37,6 +38,16 @@ module rate_switch_top;
   wire rate_select = u_bench.dut.u_clock_mux.rate_select;
   wire active_rate = u_bench.dut.u_clock_mux.active_rate;
   wire drained = u_bench.dut.drained;
+  wire hold_set = u_bench.dut.cfg_hold;
+`endif
+
+  // the bench's check of credit silence takes drained from here rather than from its reads of STATUS
+`ifndef RATE_SWITCH_DRAINED_CREDIT
+  initial
+    u_bench.drained_probe_on = 1'b1;
+
+  always @(drained)
+    u_bench.drained_probe = drained;
 `endif
 
   // clk_slow offset: +slow_offset_ps=N starts clk_slow N ps after the first rising edge of clk_fast. The bench
@@ -150,20 +161,40 @@ module rate_switch_top;
     return real'(span) / SLOW_PERIOD_PS;
   endfunction
 
+  // +direct=NAME runs one directed case in place of the switches under load
+`ifdef RATE_SWITCH_LONE_RESET_FEEDER
+  string direct_run = "lone_reset_distribution";
+`else
+  string direct_run = "";
+`endif
+  bit lone_run = 1'b0;
+
   initial begin
+    void'($value$plusargs("direct=%s", direct_run));
+    lone_run = direct_run == "lone_reset" || direct_run == "lone_reset_distribution";
     declare("clock_phase");
     declare("clock_known");
     declare("edge_source");
-    declare("switch_first_edge");
-    declare("switch_complete");
-    declare("switch_count");
+    if (!lone_run) begin
+      declare("switch_first_edge");
+      declare("switch_complete");
+      declare("switch_count");
+    end
     declare("ports_known");
     declare("lost");
     declare("duplicated");
     declare("reordered");
     declare("misrouted");
     declare("corrupted");
-    declare("credit_in_switch");
+    if (!lone_run) begin
+      declare("credit_in_switch");
+      declare("late_credit");
+    end
+    declare("drain_bound");
+    if (lone_run)
+      declare("credit_to_reset_element");
+    if (direct_run != "")
+      declare("case_setup");
   end
 
   // edge log
@@ -391,8 +422,12 @@ module rate_switch_top;
   longint core_cycles = 0;
   longint last_beat_cycle = 0;
 
+  longint last_activity_cycle = 0;
+
   always @(posedge mux_clock) begin
     core_cycles++;
+    if (|u_bench.ingress_valid === 1'b1 || |u_bench.egress_credit === 1'b1)
+      last_activity_cycle = core_cycles;
     if (!judging && reset_seen && u_bench.core_reset_n === 1'b1) begin
       start_edges++;
       judging = start_edges >= START_EDGES;
@@ -553,7 +588,7 @@ module rate_switch_top;
   localparam int STATUS_PENDING = 2;
   localparam int STAGE = 2;
   localparam int LOAD_SWITCHES = 20;
-  localparam int DRAIN_WAIT_CYCLES = 100;
+  localparam int DRAIN_WAIT_CYCLES = 0;
   localparam int DRAIN_POLLS = 80;
   localparam int RATE_POLLS = 40;
   localparam int COMMAND_TRIES = 4;
@@ -596,15 +631,9 @@ module rate_switch_top;
   initial
     void'($value$plusargs("drain_wait_cycles=%d", drain_wait_cycles));
 
-  // credit_output, when given, gets one credit credit_delay cycles after the hold write starts
-  task automatic fabric_switch(bit target, int credit_output = -1, int credit_delay = 0);
-    logic [31:0] status;
-    logic error;
-    bit reached;
-    sequences++;
-    in_sequence = 1'b1;
-
-    // 1: hold, sources and sinks stopped
+  // hold, sources and sinks stopped; credit_output, when given, gets one credit credit_delay cycles after the hold
+  // write starts
+  task automatic hold_neighbors(int credit_output, int credit_delay);
     u_bench.sources_hold = 1'b1;
     u_bench.sinks_hold = 1'b1;
     fork
@@ -616,6 +645,17 @@ module rate_switch_top;
         u_bench.sink_mode[credit_output] = u_bench.SINK_MANUAL;
       end
     join
+  endtask
+
+  task automatic fabric_switch(bit target, int credit_output = -1, int credit_delay = 0);
+    logic [31:0] status;
+    logic error;
+    bit reached;
+    sequences++;
+    in_sequence = 1'b1;
+
+    // 1: hold, sources and sinks stopped
+    hold_neighbors(credit_output, credit_delay);
     u_bench.bench.wait_cycles(2);
     u_bench.bench.declare(SEQUENCE);
     u_bench.bench.declare("hold_starts_no_select");
@@ -635,6 +675,10 @@ module rate_switch_top;
       end
       drained_read = 1'b1;
       u_bench.bench.wait_cycles(drain_wait_cycles);
+`ifdef RATE_SWITCH_SLOW_DRAIN
+      if (sequences == 5)
+        u_bench.bench.wait_cycles(1400);
+`endif
       u_bench.edge_any_source = 1'b1;
       command_sent = 1'b1;
       bus_access(1'b1, SWITCH, 32'(target), status, error);
@@ -678,9 +722,9 @@ module rate_switch_top;
     u_bench.sinks_hold = 1'b0;
   endtask
 
-  // credit pulses during a sequence, sent from the rising edge and read at the falling edge. A pulse after
-  // drained first rose is late. One after the first switch command fails, refused or not, because in the fabric
-  // a neighbor may have switched by then
+  // credit pulses during a sequence, sent from the rising edge and read at the falling edge, as drained is. A pulse
+  // after drained first rose, up to the edge at which hold clears, is late. One after the first switch command
+  // fails credit_in_switch as well, refused or not, because in the fabric a neighbor may have switched by then
   wire [7:0] credit_seen;
   bit drained_seen = 1'b0;
   longint drained_cycle = 0;
@@ -707,16 +751,14 @@ module rate_switch_top;
   assign credit_seen = u_bench.ingress_credit;
 `endif
 
-  always @(posedge mux_clock)
-    if (!in_sequence)
+  always @(negedge mux_clock) begin
+    if (hold_set !== 1'b1)
       drained_seen = 1'b0;
-    else if (!drained_seen && drained === 1'b1) begin
+    else if (in_sequence && !drained_seen && drained === 1'b1) begin
       drained_seen = 1'b1;
       drained_cycle = core_cycles;
     end
-
-  always @(negedge mux_clock)
-    if (in_sequence && drained_seen && |credit_seen === 1'b1) begin
+    if (drained_seen && |credit_seen === 1'b1) begin
       late_credits += $countones(credit_seen);
       if (drained_read)
         credits_after_read += $countones(credit_seen);
@@ -727,16 +769,103 @@ module rate_switch_top;
       $display("switch %0d: credit pulse %08b at %0t ps, %0d cycles after drained rose, %0d after the last beat%s",
                sequences, credit_seen, $time, core_cycles - drained_cycle, core_cycles - last_beat_cycle,
                drained_read ? ", after drained was read" : "");
+      fail("late_credit", $sformatf("switch %0d: credit pulse %08b at %0t ps, %0d cycles after drained rose",
+                                    sequences, credit_seen, $time, core_cycles - drained_cycle));
       if (command_sent)
         fail("credit_in_switch", $sformatf("switch %0d: credit pulse %08b at %0t ps after the switch command",
                                            sequences, credit_seen, $time));
     end
+  end
 
-  // a discarded cell behind 15 others in one descriptor FIFO, freed under hold after drained. The low queue of
-  // the blocked output fills while its sink is stopped, the late input then sends one cell to that output, 14
-  // to another and one with a bad check field, and a credit of the blocked output that is selected just before
-  // hold lands lets the head of the FIFO move. At the reduced rate hold lands about 16 cycles after the hold
-  // write starts, and a credit 3 cycles in is selected at the next select phase of the output, 5 to 12 cycles in
+  // pulses of each input while hold is set in a sequence, by which a direct run knows that its cells were freed
+  // under hold or after it
+  int hold_credits [8] = '{default: 0};
+  bit lone_window = 1'b0;
+
+  always @(negedge mux_clock)
+    if (hold_set === 1'b1 && (in_sequence || lone_window))
+      for (int p = 0; p < 8; p++)
+        if (credit_seen[p] === 1'b1)
+          hold_credits[p]++;
+
+  // drain time: from t0, the latest of the first cycle of hold, the cycle in which the element sees the last beat
+  // or downstream credit pulse and the start of the last write of a limit or RESYNC, to the first cycle of
+  // drained. It must rise by t0 + 1,312, and a hold that has been quiet that long without it fails as well
+  localparam longint DRAIN_BOUND_CYCLES = 1312;
+
+  longint write_start_cycle = 0;
+  longint credit_write_cycle = 0;
+  bit hold_open = 1'b0;
+  longint hold_cycle = 0;
+  longint hold_write_cycles = 0;
+  bit drained_before = 1'b0;
+  bit drain_overdue = 1'b0;
+  int holds = 0;
+  int drains = 0;
+  longint worst_drain = -1;
+
+`ifdef RATE_SWITCH_SLOW_DRAIN
+  // drained hidden from the copy through the fifth sequence, whose command waits 1,400 cycles after drained
+  wire drained_timed = drained && !(in_sequence && sequences == 5);
+`else
+  wire drained_timed = drained;
+`endif
+
+  always @(posedge u_bench.apb_psel)
+    write_start_cycle = core_cycles;
+
+  // the bench marks a write of a limit, RESYNC or hold clear from its start, since it takes effect before PREADY
+  always @(posedge u_bench.release_write)
+    credit_write_cycle = core_cycles;
+
+  always @(negedge mux_clock)
+    if (hold_set !== 1'b1)
+      hold_open = 1'b0;
+    else begin
+      longint quiet_from;
+      if (!hold_open) begin
+        hold_open = 1'b1;
+        holds++;
+        hold_cycle = core_cycles;
+        hold_write_cycles = core_cycles - write_start_cycle;
+        drained_before = 1'b0;
+        drain_overdue = 1'b0;
+      end
+      quiet_from = last_activity_cycle > hold_cycle ? last_activity_cycle : hold_cycle;
+      if (credit_write_cycle > quiet_from)
+        quiet_from = credit_write_cycle;
+      if (drained_timed === 1'b1) begin
+        if (!drained_before)
+          drain_rose(core_cycles - quiet_from, quiet_from);
+        drained_before = 1'b1;
+      end
+      else begin
+        drained_before = 1'b0;
+        if (!drain_overdue && core_cycles - quiet_from > DRAIN_BOUND_CYCLES) begin
+          drain_overdue = 1'b1;
+          fail("drain_bound", $sformatf("hold %0d: drained still 0 at %0t ps, %0d cycles after hold and quiet links",
+                                        holds, $time, core_cycles - quiet_from));
+        end
+      end
+    end
+
+  function automatic void drain_rose(longint span, longint quiet_from);
+    drains++;
+    if (span > worst_drain)
+      worst_drain = span;
+    $display("hold %0d: drained rose at %0t ps, %0d cycles after hold and quiet links (hold landed %0d cycles into its write, quiet from %0d cycles after hold)",
+             holds, $time, span, hold_write_cycles, quiet_from - hold_cycle);
+    if (span > DRAIN_BOUND_CYCLES)
+      fail("drain_bound", $sformatf("hold %0d: drained rose %0d cycles after hold and quiet links, at %0t ps", holds,
+                                    span, $time));
+  endfunction
+
+  // a discarded cell behind 15 others in one descriptor FIFO, freed under hold, which drained must wait for. The
+  // low queue of the blocked output fills while its sink is stopped, the late input then sends one cell to that
+  // output, 14 to another and one with a bad check field, and a credit of the blocked output that is selected just
+  // before hold lands lets the head of the FIFO move. At the reduced rate hold lands about 16 cycles after the hold
+  // write starts (20 at full rate), and a credit 3 cycles in is selected at the next select phase of the output,
+  // 5 to 12 cycles in
   localparam int LATE_INPUT = 7;
   localparam int BLOCKED_OUTPUT = 0;
   localparam int OTHER_OUTPUT = 1;
@@ -775,6 +904,208 @@ module rate_switch_top;
     end
   endtask
 
+  // direct runs, each a few thousand cycles from power-on at full rate
+
+  // the low queue of output o fills while its sink is stopped: 16 cells leave on the downstream credits, 16 wait
+  task automatic fill_queue(int o);
+    u_bench.sink_mode[o] = u_bench.SINK_STOPPED;
+    for (int p = 0; p < 4; p++)
+      for (int k = 0; k < 8; k++)
+        u_bench.bench.send(p, u_bench.bench.unicast_cell(p, STAGE, o, 1'b0));
+  endtask
+
+  // a head for the full queue of output blocked, cells for output other behind it, and last a discarded cell, one
+  // with a bad check field or one cut after seven beats
+  task automatic blocked_fifo(int p, int blocked, int other, int behind, bit cut);
+    u_bench.bench.send(p, u_bench.bench.unicast_cell(p, STAGE, blocked, 1'b0));
+    for (int k = 0; k < behind; k++)
+      u_bench.bench.send(p, u_bench.bench.unicast_cell(p, STAGE, other, 1'b0));
+    if (cut) begin
+      u_bench.bench.send(p, u_bench.bench.unicast_cell(p, STAGE, other, 1'b0));
+      u_bench.source_queue[p][u_bench.source_queue[p].size() - 1].cut = 4'd7;
+    end
+    else
+      u_bench.bench.send(p, u_bench.bench.faulty_cell(p, 1, STAGE));
+  endtask
+
+  task automatic direct_discard_behind();
+    late_discard_switch(1'b1);
+    if (hold_credits[LATE_INPUT] == 0)
+      fail("case_setup", "input 7 returned no credit under hold, so its discarded cell was not freed there");
+  endtask
+
+  // inputs 5 and 7 wait on the full queue of output 0 through hold, one as the token holder; input 6 waits on
+  // output 3, whose one credit just before hold lands lets its chain of 13 cells and a discarded one stage under
+  // hold. Drained must rise after that chain, and the discarded cells of inputs 5 and 7 are freed after hold
+  localparam int CHAIN_INPUT = 6;
+  localparam int CHAIN_OUTPUT = 3;
+
+  task automatic direct_full_queue();
+    fill_queue(BLOCKED_OUTPUT);
+    fill_queue(CHAIN_OUTPUT);
+    u_bench.bench.wait_sources_done(800);
+    u_bench.bench.wait_cycles(200);
+    blocked_fifo(LATE_INPUT, BLOCKED_OUTPUT, OTHER_OUTPUT, 14, 1'b0);
+    blocked_fifo(5, BLOCKED_OUTPUT, 2, 0, 1'b0);
+    blocked_fifo(CHAIN_INPUT, CHAIN_OUTPUT, 4, 13, 1'b0);
+    u_bench.bench.wait_sources_done(400);
+    u_bench.bench.wait_cycles(40);
+    fabric_switch(1'b1, CHAIN_OUTPUT, LATE_CREDIT_DELAY);
+    u_bench.sink_mode[BLOCKED_OUTPUT] = u_bench.SINK_AUTO;
+    u_bench.sink_mode[CHAIN_OUTPUT] = u_bench.SINK_AUTO;
+    if (hold_credits[CHAIN_INPUT] == 0)
+      fail("case_setup", "input 6 returned no credit under hold, so its chain did not stage there");
+    if (hold_credits[5] != 0 || hold_credits[LATE_INPUT] != 0)
+      fail("case_setup", $sformatf("inputs 5 and 7 returned %0d and %0d credits under hold behind a full queue",
+                                   hold_credits[5], hold_credits[LATE_INPUT]));
+  endtask
+
+  // lone reset of E, which feeds input 7, with the element as its downstream neighbor and the bench as every other
+  // neighbor. Steps 4 and 5 are E's own: its start, and the software's eight reads of its CREDIT_STATE and ten
+  // writes of its configuration, each about six apb_clk periods on E's port as on this element's
+  localparam string LONE_SEQUENCE = "lone_reset_neighbor_sequence";
+  localparam int E_ACCESSES = 18;
+  localparam int ACCESS_APB_CYCLES = 6;
+  localparam logic [11:0] RESYNC = 12'h014;
+  localparam logic [11:0] CREDIT_STATE = 12'h060;
+
+  bit lone_drained = 1'b0;
+  longint lone_drained_cycle = 0;
+
+  always @(negedge mux_clock) begin
+    if (!lone_window)
+      lone_drained = 1'b0;
+    else if (drained === 1'b1 && !lone_drained) begin
+      lone_drained = 1'b1;
+      lone_drained_cycle = core_cycles;
+    end
+    if (lone_drained && credit_seen[LATE_INPUT] === 1'b1)
+      fail("credit_to_reset_element",
+           $sformatf("credit pulse to E at %0t ps, %0d cycles after drained rose, before RESYNC", $time,
+                     core_cycles - lone_drained_cycle));
+  end
+
+  // 2 and 3: hold, with a credit of output 0 selected just before it lands, then drained
+  task automatic lone_reset_hold();
+    logic [31:0] data;
+    bit reached;
+    lone_window = 1'b1;
+    hold_neighbors(BLOCKED_OUTPUT, LATE_CREDIT_DELAY);
+    u_bench.bench.wait_sources_done(40);
+    u_bench.apb_busy = 1'b0;
+    u_bench.bench.poll_status(STATUS_DRAINED, 1'b1, DRAIN_POLLS, reached, data);
+    u_bench.apb_busy = 1'b1;
+    u_bench.bench.note(LONE_SEQUENCE, reached, $sformatf("no drained in %0d reads, STATUS %08h", DRAIN_POLLS, data));
+  endtask
+
+  task automatic lone_reset_release();
+    logic [31:0] data;
+    logic error;
+    bit reached;
+
+    // 4 and 5: E starts without the credits it held
+    u_bench.usable[LATE_INPUT] = 0;
+    repeat (ACCESS_APB_CYCLES * E_ACCESSES)
+      @(negedge u_bench.apb_clk);
+
+    // 6 and 7: RESYNC of input 7, then held + upstream back at the limit
+    lone_window = 1'b0;
+    u_bench.model.upstream[LATE_INPUT] = 0;
+    bus_access(1'b1, RESYNC, 32'h1 << LATE_INPUT, data, error);
+    reached = 1'b0;
+    for (int i = 0; i < 40 && !reached; i++) begin
+      bus_access(1'b0, CREDIT_STATE + 12'(4 * LATE_INPUT), 32'h0, data, error);
+      reached = !error && int'(data[4:0]) + int'(data[12:8]) == 16;
+    end
+    u_bench.bench.note(LONE_SEQUENCE, reached, $sformatf("CREDIT_STATE[7] is %08h after RESYNC", data));
+
+    // 8: hold cleared, neighbors released
+    set_hold(1'b0);
+    u_bench.sources_hold = 1'b0;
+    u_bench.sinks_hold = 1'b0;
+    u_bench.source_run[LATE_INPUT] = 1'b1;
+  endtask
+
+  task automatic direct_lone_reset();
+    fill_queue(BLOCKED_OUTPUT);
+    u_bench.bench.wait_sources_done(400);
+    u_bench.bench.wait_cycles(200);
+    u_bench.bench.declare(LONE_SEQUENCE);
+
+    // 1: E's reset cuts its 15th cell to input 7, and its link stays idle
+    blocked_fifo(LATE_INPUT, BLOCKED_OUTPUT, OTHER_OUTPUT, 13, 1'b1);
+    u_bench.bench.wait_sources_done(400);
+    u_bench.source_run[LATE_INPUT] = 1'b0;
+    u_bench.bench.wait_cycles(40);
+
+    lone_reset_hold();
+    lone_reset_release();
+    u_bench.sink_mode[BLOCKED_OUTPUT] = u_bench.SINK_AUTO;
+    if (hold_credits[LATE_INPUT] == 0)
+      fail("case_setup", "input 7 returned no credit under hold before RESYNC, so its cut cell was not freed there");
+  endtask
+
+  // the same with the element in distribution mode, where a cell joins the output with the fewest queued cells of
+  // both priorities, the lower number on a tie. Output 0 holds 16 high cells and outputs 1 to 7 hold 16 low ones.
+  // They are queued in routing mode, one range cell for the seven low queues, because in distribution mode alone
+  // eight queues of 16 would take all 128 slots and leave none for input 7. Input 7's first high head waits on
+  // output 0 until the credit before hold, the 12 cells with a bad check field behind it are then freed under hold,
+  // and its second high head waits on output 0 again with the cell that E's reset cut behind it. Every other feeder
+  // is held from step 2, so nothing can move that head before hold clears
+  localparam int ERROR_CHAIN = 12;
+  localparam int FEEDER_INPUT = 0;
+
+  task automatic direct_lone_reset_distribution();
+    logic [31:0] data;
+    logic error;
+    for (int o = 0; o < 8; o++)
+      u_bench.sink_mode[o] = u_bench.SINK_STOPPED;
+    for (int k = 0; k < 32; k++) begin
+      u_bench.bench.send(k % 4, u_bench.bench.unicast_cell(k % 4, STAGE, BLOCKED_OUTPUT, 1'b1));
+      u_bench.bench.send(4 + k % 3, u_bench.bench.range_cell(4 + k % 3, STAGE, 1, 7, 1'b0, 2'b00));
+    end
+    u_bench.bench.wait_sources_done(800);
+    u_bench.bench.wait_cycles(200);
+    u_bench.apb_busy = 1'b0;
+    u_bench.bench.set_control(STAGE, 1'b1, 1'b0);
+    u_bench.apb_busy = 1'b1;
+    u_bench.bench.declare(LONE_SEQUENCE);
+
+    // 1: E's reset cuts its 15th cell to input 7, and its link stays idle
+    u_bench.bench.send(LATE_INPUT, u_bench.bench.unicast_cell(LATE_INPUT, STAGE, BLOCKED_OUTPUT, 1'b1));
+    for (int k = 0; k < ERROR_CHAIN; k++)
+      u_bench.bench.send(LATE_INPUT, u_bench.bench.faulty_cell(LATE_INPUT, 1, STAGE));
+    u_bench.bench.send(LATE_INPUT, u_bench.bench.unicast_cell(LATE_INPUT, STAGE, BLOCKED_OUTPUT, 1'b1));
+    u_bench.bench.send(LATE_INPUT, u_bench.bench.unicast_cell(LATE_INPUT, STAGE, OTHER_OUTPUT, 1'b0));
+    u_bench.source_queue[LATE_INPUT][u_bench.source_queue[LATE_INPUT].size() - 1].cut = 4'd7;
+    u_bench.bench.wait_sources_done(400);
+    u_bench.source_run[LATE_INPUT] = 1'b0;
+    u_bench.bench.wait_cycles(40);
+
+    lone_reset_hold();
+
+    // input 7 still holds its first head, now queued, the waiting head and the cut cell
+    bus_access(1'b0, CREDIT_STATE + 12'(4 * LATE_INPUT), 32'h0, data, error);
+    if (error || data[4:0] != 5'd3)
+      fail("case_setup", $sformatf("CREDIT_STATE[7] is %08h at drained, expected 3 cells held", data));
+
+`ifdef RATE_SWITCH_LONE_RESET_FEEDER
+    // a low cell from a feeder left running, as a sequence that holds only E's neighbors allows, joins the low
+    // queue of output 0, which then counts 17, so the waiting head of input 7 joins output 1 and the cut cell
+    // behind it is freed before RESYNC
+    u_bench.source_ignores_hold[FEEDER_INPUT] = 1'b1;
+    u_bench.bench.send(FEEDER_INPUT, u_bench.bench.unicast_cell(FEEDER_INPUT, STAGE, BLOCKED_OUTPUT, 1'b0));
+    u_bench.bench.wait_sources_done(40);
+    u_bench.source_ignores_hold[FEEDER_INPUT] = 1'b0;
+`endif
+
+    lone_reset_release();
+    for (int o = 0; o < 8; o++)
+      u_bench.sink_mode[o] = u_bench.SINK_AUTO;
+    if (hold_credits[LATE_INPUT] == 0)
+      fail("case_setup", "input 7 returned no credit under hold, so the cells ahead of its waiting head stayed");
+  endtask
+
   initial begin
     wait (u_bench.edge_watch === 1'b1);
     u_bench.bench.wait_cycles(30);
@@ -787,25 +1118,35 @@ module rate_switch_top;
     u_bench.bench.set_downstream_limit(16);
     u_bench.apb_busy = 1'b1;
     u_bench.scoreboard_check = SCOREBOARD;
-    start_load();
-
-    // every fourth switch starts just after the sinks were stopped for a while, so frees burst in under hold
-    for (int i = 1; i <= LOAD_SWITCHES; i++) begin
-      u_bench.bench.wait_cycles(150 + u_bench.bench.random_below(100));
-      if (i % 4 == 0) begin
-        for (int o = 0; o < 8; o++)
-          u_bench.sink_mode[o] = u_bench.SINK_STOPPED;
-        u_bench.bench.wait_cycles(120);
-        for (int o = 0; o < 8; o++)
-          u_bench.sink_mode[o] = u_bench.SINK_AUTO;
-        u_bench.bench.wait_cycles(u_bench.bench.random_below(16));
-      end
-      fabric_switch(!u_bench.bench_rate);
-      if (i == LATE_AFTER) begin
-        late_discard_switch(!u_bench.bench_rate);
+
+    case (direct_run)
+      "": begin
         start_load();
+
+        // every fourth switch starts just after the sinks were stopped for a while, so frees burst in under hold
+        for (int i = 1; i <= LOAD_SWITCHES; i++) begin
+          u_bench.bench.wait_cycles(150 + u_bench.bench.random_below(100));
+          if (i % 4 == 0) begin
+            for (int o = 0; o < 8; o++)
+              u_bench.sink_mode[o] = u_bench.SINK_STOPPED;
+            u_bench.bench.wait_cycles(120);
+            for (int o = 0; o < 8; o++)
+              u_bench.sink_mode[o] = u_bench.SINK_AUTO;
+            u_bench.bench.wait_cycles(u_bench.bench.random_below(16));
+          end
+          fabric_switch(!u_bench.bench_rate);
+          if (i == LATE_AFTER) begin
+            late_discard_switch(!u_bench.bench_rate);
+            start_load();
+          end
+        end
       end
-    end
+      "discard_behind": direct_discard_behind();
+      "full_queue": direct_full_queue();
+      "lone_reset": direct_lone_reset();
+      "lone_reset_distribution": direct_lone_reset_distribution();
+      default: fail("case_setup", $sformatf("no direct run named %s", direct_run));
+    endcase
 
     // every cell out, every credit back, and the counters against the bench's model
     u_bench.bench.stop_traffic();
@@ -823,7 +1164,7 @@ module rate_switch_top;
     return width == NO_PHASE ? "none" : $sformatf("%0d", width);
   endfunction
 
-  int minimum_switches = 20;
+  int minimum_switches = -1;
 
   initial
     void'($value$plusargs("min_switches=%d", minimum_switches));
@@ -846,6 +1187,8 @@ module rate_switch_top;
     if (switch_open)
       fail("switch_complete", $sformatf("switch %0d, latched at %0t ps, had not completed when the run ended",
                                         switch_count, switch_start));
+    if (minimum_switches < 0)
+      minimum_switches = direct_run == "" ? 20 : lone_run ? 0 : 1;
     if (switch_count < minimum_switches)
       fail("switch_count", $sformatf("%0d switches, at least %0d wanted", switch_count, minimum_switches));
     if (!edge_seen)
@@ -853,6 +1196,7 @@ module rate_switch_top;
     if (edge_file != 0)
       $fclose(edge_file);
 
+    $display("FIGURE direct_run %s", direct_run == "" ? "none" : direct_run);
     $display("FIGURE slow_offset_ps %s", slow_offset_ps < 0 ? "bench" : $sformatf("%0d", slow_offset_ps));
     $display("FIGURE sequences %0d", sequences);
     $display("FIGURE commands_refused %0d", commands_refused);
@@ -861,6 +1205,9 @@ module rate_switch_top;
     $display("FIGURE late_credits_after_drained_read %0d", credits_after_read);
     $display("FIGURE latest_credit_after_drained_cycles %0d", latest_after_drained);
     $display("FIGURE latest_credit_after_last_beat_cycles %0d", latest_after_beat);
+    $display("FIGURE holds %0d", holds);
+    $display("FIGURE drains_timed %0d", drains);
+    $display("FIGURE worst_drain_cycles %0d", worst_drain);
     $display("FIGURE switches %0d", switch_count);
     $display("FIGURE switch_retargets %0d", retargeted);
     $display("FIGURE worst_switch_slow_cycles %.2f", worst_complete);
diff --git a/tb/sheki_se_tb.sv b/tb/sheki_se_tb.sv
index de5ad78..785d020 100644
--- a/tb/sheki_se_tb.sv
+++ b/tb/sheki_se_tb.sv
@@ -21,7 +21,7 @@ module sheki_se_tb;
   localparam logic [11:0] CREDIT_VIOLATIONS = 12'h140;
   localparam logic [11:0] FRAME_ERRORS = 12'h160;
   localparam logic [11:0] CELLS_OUT = 12'h180;
-  localparam logic [31:0] ID_VALUE = 32'h5345_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5345_0002;
 
   localparam int STATUS_DRAINED = 0;
   localparam int STATUS_RATE = 1;
@@ -267,6 +267,17 @@ module sheki_se_tb;
   // while the element's rate is not known the neighbors cannot count its credit pulses
   bit credit_blind = 1'b0;
 
+  // once the element is drained it owes no credit, so no credit pulse may follow until hold clears, a beat arrives
+  // or a limit or RESYNC is written. The bench learns drained from its reads of STATUS; a top that sees the
+  // element's own drained register drives drained_probe and sets drained_probe_on
+  bit drained_probe_on = 1'b0;
+  logic drained_probe = 1'b0;
+  bit drained_known = 1'b0;
+  int unsigned drained_since = 0;
+  int unsigned drained_periods = 0;
+  int unsigned releases = 0;
+  bit release_write = 1'b0;
+
   // core reset state
   bit core_in_reset = 1'b0;
   int unsigned reset_cycle = 0;
@@ -824,6 +835,41 @@ module sheki_se_tb;
       marker_drive();
       if (window_on)
         window_cycles++;
+      drained_watch();
+    endfunction
+
+    // credit silence while drained
+    function automatic void drained_release();
+      releases++;
+      drained_known = 1'b0;
+    endfunction
+
+    function automatic void drained_start();
+      drained_known = 1'b1;
+      drained_since = cycle;
+      drained_periods++;
+      note("no_credit_while_drained", 1'b1, "");
+    endfunction
+
+    function automatic void drained_watch();
+      logic [7:0] pulses;
+      pulses = ingress_credit;
+`ifdef RATE_SWITCH_DRAINED_CREDIT
+      // a stray pulse on the monitor's copy, on input 0 five cycles after drained is known for the third time
+      if (drained_known && drained_periods == 3 && cycle == drained_since + 5)
+        pulses[0] = 1'b1;
+`endif
+      // the pins hold what the element took at the last rising edge of clk_core
+      if (core_reset_n !== 1'b1 || ingress_valid != 8'h00 || release_write) begin
+        drained_release();
+        return;
+      end
+      if (drained_probe_on && drained_probe === 1'b1 && !drained_known)
+        drained_start();
+      if (drained_known && |pulses === 1'b1)
+        note("no_credit_while_drained", 1'b0,
+             $sformatf("credit pulse %08b %0d cycles after drained was %s, with hold set and no beat, limit or RESYNC since",
+                       pulses, cycle - drained_since, drained_probe_on ? "seen" : "read"));
     endfunction
 
 
@@ -852,6 +898,7 @@ module sheki_se_tb;
     task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                                 output int waits, output bit timed_out);
+      int unsigned releases_before;
       // one transfer at a time, whichever process asks
       while (apb_busy)
         wait (!apb_busy);
@@ -859,6 +906,13 @@ module sheki_se_tb;
       // a transfer may start in the cycle in which the last one ended
       if ($time != apb_idle_from)
         @(negedge apb_clk);
+      // a write that clears hold, sets a limit or resynchronizes ends the drained period from its start
+      if (write && (address == RESYNC || (address == CONTROL && !data[8])
+                    || (address >= CREDIT_LIMIT && address < CREDIT_LIMIT + 32))) begin
+        release_write = 1'b1;
+        drained_release();
+      end
+      releases_before = releases;
       want_apb_paddr = address;
       want_apb_pwrite = write;
       want_apb_pwdata = data;
@@ -886,6 +940,11 @@ module sheki_se_tb;
       end
       read_data = apb_prdata;
       error = apb_pslverr;
+      release_write = 1'b0;
+      // drained read with nothing in between that could end it: the period starts now, when the read ends
+      if (!write && address == STATUS && !timed_out && error === 1'b0 && read_data[STATUS_DRAINED] === 1'b1
+          && releases == releases_before && !drained_probe_on && !drained_known)
+        drained_start();
       apb_end_time = $time + 4000;
       apb_ready_cycle = cycle;
       @(negedge apb_clk);
diff --git a/tests/cases/rate_switch_drained_credit.expected b/tests/cases/rate_switch_drained_credit.expected
new file mode 100644
index 0000000..656e92c
--- /dev/null
+++ b/tests/cases/rate_switch_drained_credit.expected
@@ -0,0 +1 @@
+no_credit_while_drained
diff --git a/tests/cases/rate_switch_late_credit.expected b/tests/cases/rate_switch_late_credit.expected
index 8ff4670..251231c 100644
--- a/tests/cases/rate_switch_late_credit.expected
+++ b/tests/cases/rate_switch_late_credit.expected
@@ -1 +1,2 @@
 credit_in_switch
+late_credit
diff --git a/tests/cases/rate_switch_lone_reset_feeder.expected b/tests/cases/rate_switch_lone_reset_feeder.expected
new file mode 100644
index 0000000..a6465e8
--- /dev/null
+++ b/tests/cases/rate_switch_lone_reset_feeder.expected
@@ -0,0 +1 @@
+credit_to_reset_element
diff --git a/tests/cases/rate_switch_release_1_0.expected b/tests/cases/rate_switch_release_1_0.expected
new file mode 100644
index 0000000..6274184
--- /dev/null
+++ b/tests/cases/rate_switch_release_1_0.expected
@@ -0,0 +1,2 @@
+late_credit
+no_credit_while_drained
diff --git a/tests/cases/rate_switch_release_1_0_discard_behind.expected b/tests/cases/rate_switch_release_1_0_discard_behind.expected
new file mode 100644
index 0000000..6274184
--- /dev/null
+++ b/tests/cases/rate_switch_release_1_0_discard_behind.expected
@@ -0,0 +1,2 @@
+late_credit
+no_credit_while_drained
diff --git a/tests/cases/rate_switch_release_1_0_full_queue.expected b/tests/cases/rate_switch_release_1_0_full_queue.expected
new file mode 100644
index 0000000..6274184
--- /dev/null
+++ b/tests/cases/rate_switch_release_1_0_full_queue.expected
@@ -0,0 +1,2 @@
+late_credit
+no_credit_while_drained
diff --git a/tests/cases/rate_switch_release_1_0_lone_reset.expected b/tests/cases/rate_switch_release_1_0_lone_reset.expected
new file mode 100644
index 0000000..9a8033e
--- /dev/null
+++ b/tests/cases/rate_switch_release_1_0_lone_reset.expected
@@ -0,0 +1,2 @@
+credit_to_reset_element
+no_credit_while_drained
diff --git a/tests/cases/rate_switch_release_1_0_lone_reset_distribution.expected b/tests/cases/rate_switch_release_1_0_lone_reset_distribution.expected
new file mode 100644
index 0000000..9a8033e
--- /dev/null
+++ b/tests/cases/rate_switch_release_1_0_lone_reset_distribution.expected
@@ -0,0 +1,2 @@
+credit_to_reset_element
+no_credit_while_drained
diff --git a/tests/cases/rate_switch_slow_drain.expected b/tests/cases/rate_switch_slow_drain.expected
new file mode 100644
index 0000000..dcd5bff
--- /dev/null
+++ b/tests/cases/rate_switch_slow_drain.expected
@@ -0,0 +1 @@
+drain_bound
