Release 1.2.1: the drained-silence check judges only defined outputs
======================================================================

Release 1.2.1 is the layout of release 1.2 with a mended testbench check. Of the design's files only
the bench patch ``eco/drained-bench.patch`` changes, and ``scripts/r12.mk`` gains two targets that
``make signoff`` runs. The RTL, constraints, flow and layout are those of 1.2, and the patched copy
under ``build/eco1/src`` builds the same 1.2 layout as before.

Cause
-----

The release run of 1.2 (commit e03eec4) failed one of the project's own steps, ``make
r12-rate-switch-netlist``. Its two load runs from a seeded random start failed the testbench check
``no_credit_while_drained`` 20 times each, while every rate-switch check passed (Release 1.2, section
Rate switch on the 1.2 netlist). In those runs the drained register powers up at 1. The check took
``drained`` from the rate-switch top's probe of that register and opened a period in the first cycle
after the power-on release, at cycle 21, before the element's first clk_core edge. The period stayed
open through the element's reset and start, because no beat, hold write, limit or ``RESYNC`` came to
end it, so it counted the credit outputs' power-up values in cycles 21 to 24 and the 16 credits that
each input returns at the start, in cycles 37 and 38::

   MISS no_credit_while_drained at 21000 ps, cycle 21: credit pulse 00011010 0 cycles after drained was seen, ...
   MISS no_credit_while_drained at 37000 ps, cycle 37: credit pulse 11111111 16 cycles after drained was seen, ...
   CHECK no_credit_while_drained FAIL (42 checked, 20 failed)

The outputs are undefined until the first clk_core edge after a release, and defined from it (Sheki-SE
interface, section Resets at the ports; integration notes, section Power-on, step 2). ``CONTROL.hold``
is 0 after a reset (Sheki-SE interface, section Registers), and ``drained`` needs hold, so no true
drained period can open before software writes hold. The fault was the bench's.

Mend
----

The check now lets a period open only from the bench's judging start, 14 cycles after a release,
where every other output check of the bench starts too. Before it, a cycle ends any period as a reset
does. The rate-switch top prints the drained register's power-up value, and a new case puts a stray
credit pulse in the first drained period, which opens no earlier than the judging start. Every other
check, window, plusarg, seed, count and expected list is unchanged. The diff of the bench patch against
that of commit e03eec4, in full (``git diff -U0 e03eec4 12858f1 -- eco/drained-bench.patch``)::

   diff --git a/eco/drained-bench.patch b/eco/drained-bench.patch
   index eda3ce3..635be8d 100644
   --- a/eco/drained-bench.patch
   +++ b/eco/drained-bench.patch
   @@ -2 +2 @@ diff --git a/scripts/rate_switch.mk b/scripts/rate_switch.mk
   -index c84550a..05a3126 100644
   +index c84550a..9cf80dc 100644
   @@ -10 +10 @@ index c84550a..05a3126 100644
   -+RATE_SWITCH_CASES = short_phase slow_switch bad_cells late_credit slow_drain drained_credit lone_reset_feeder
   ++RATE_SWITCH_CASES = short_phase slow_switch bad_cells late_credit slow_drain drained_credit drained_credit_first lone_reset_feeder
   @@ -152 +152 @@ diff --git a/tb/rate_switch_top.sv b/tb/rate_switch_top.sv
   -index b4e23e3..def3f88 100644
   +index b4e23e3..9a3beb4 100644
   @@ -163 +163 @@ index b4e23e3..def3f88 100644
   -@@ -37,6 +38,16 @@ module rate_switch_top;
   +@@ -37,8 +38,22 @@ module rate_switch_top;
   @@ -178,0 +179,4 @@ index b4e23e3..def3f88 100644
   ++  // the drained register's power-up value, which it keeps until the first clk_core edge
   ++  initial
   ++    #1 $display("POWER-UP drained %b", drained);
   ++
   @@ -180 +184,3 @@ index b4e23e3..def3f88 100644
   -@@ -150,20 +161,40 @@ module rate_switch_top;
   +   // starts clk_slow at a fixed time, so its clock and the time of its last rising edge are overridden here
   +   int slow_offset_ps = -1;
   +@@ -150,20 +165,40 @@ module rate_switch_top;
   @@ -225 +231 @@ index b4e23e3..def3f88 100644
   -@@ -391,8 +422,12 @@ module rate_switch_top;
   +@@ -391,8 +426,12 @@ module rate_switch_top;
   @@ -238 +244 @@ index b4e23e3..def3f88 100644
   -@@ -553,7 +588,7 @@ module rate_switch_top;
   +@@ -553,7 +592,7 @@ module rate_switch_top;
   @@ -247 +253 @@ index b4e23e3..def3f88 100644
   -@@ -596,15 +631,9 @@ module rate_switch_top;
   +@@ -596,15 +635,9 @@ module rate_switch_top;
   @@ -266 +272 @@ index b4e23e3..def3f88 100644
   -@@ -616,6 +645,17 @@ module rate_switch_top;
   +@@ -616,6 +649,17 @@ module rate_switch_top;
   @@ -284 +290 @@ index b4e23e3..def3f88 100644
   -@@ -635,6 +675,10 @@ module rate_switch_top;
   +@@ -635,6 +679,10 @@ module rate_switch_top;
   @@ -295 +301 @@ index b4e23e3..def3f88 100644
   -@@ -678,9 +722,9 @@ module rate_switch_top;
   +@@ -678,9 +726,9 @@ module rate_switch_top;
   @@ -308 +314 @@ index b4e23e3..def3f88 100644
   -@@ -707,16 +751,14 @@ module rate_switch_top;
   +@@ -707,16 +755,14 @@ module rate_switch_top;
   @@ -329 +335 @@ index b4e23e3..def3f88 100644
   -@@ -727,16 +769,103 @@ module rate_switch_top;
   +@@ -727,16 +773,103 @@ module rate_switch_top;
   @@ -438 +444 @@ index b4e23e3..def3f88 100644
   -@@ -775,6 +904,393 @@ module rate_switch_top;
   +@@ -775,6 +908,393 @@ module rate_switch_top;
   @@ -832 +838 @@ index b4e23e3..def3f88 100644
   -@@ -787,25 +1303,38 @@ module rate_switch_top;
   +@@ -787,25 +1307,38 @@ module rate_switch_top;
   @@ -888 +894 @@ index b4e23e3..def3f88 100644
   -@@ -823,7 +1352,7 @@ module rate_switch_top;
   +@@ -823,7 +1356,7 @@ module rate_switch_top;
   @@ -897 +903 @@ index b4e23e3..def3f88 100644
   -@@ -846,6 +1375,8 @@ module rate_switch_top;
   +@@ -846,6 +1379,8 @@ module rate_switch_top;
   @@ -906 +912 @@ index b4e23e3..def3f88 100644
   -@@ -853,6 +1384,7 @@ module rate_switch_top;
   +@@ -853,6 +1388,7 @@ module rate_switch_top;
   @@ -914 +920 @@ index b4e23e3..def3f88 100644
   -@@ -861,6 +1393,9 @@ module rate_switch_top;
   +@@ -861,6 +1397,9 @@ module rate_switch_top;
   @@ -925 +931 @@ diff --git a/tb/sheki_se_tb.sv b/tb/sheki_se_tb.sv
   -index de5ad78..785d020 100644
   +index de5ad78..fc94794 100644
   @@ -955 +961 @@ index de5ad78..785d020 100644
   -@@ -824,6 +835,41 @@ module sheki_se_tb;
   +@@ -824,6 +835,48 @@ module sheki_se_tb;
   @@ -983,2 +989,9 @@ index de5ad78..785d020 100644
   -+      // the pins hold what the element took at the last rising edge of clk_core
   -+      if (core_reset_n !== 1'b1 || ingress_valid != 8'h00 || release_write) begin
   ++`ifdef RATE_SWITCH_DRAINED_CREDIT_FIRST
   ++      // the same pulse in the first drained period, which opens no earlier than the judging start
   ++      if (drained_known && drained_periods == 1 && cycle == drained_since + 5)
   ++        pulses[0] = 1'b1;
   ++`endif
   ++      // the pins hold what the element took at the last rising edge of clk_core. After a release they are
   ++      // undefined until its first edge and hold is 0 (Sheki-SE interface, sections Resets at the ports and
   ++      // Registers), so no period opens before the judging start
   ++      if (core_reset_n !== 1'b1 || cycle < judge_from || ingress_valid != 8'h00 || release_write) begin
   @@ -997 +1010 @@ index de5ad78..785d020 100644
   -@@ -852,6 +898,7 @@ module sheki_se_tb;
   +@@ -852,6 +905,7 @@ module sheki_se_tb;
   @@ -1005 +1018 @@ index de5ad78..785d020 100644
   -@@ -859,6 +906,13 @@ module sheki_se_tb;
   +@@ -859,6 +913,13 @@ module sheki_se_tb;
   @@ -1019 +1032 @@ index de5ad78..785d020 100644
   -@@ -886,6 +940,11 @@ module sheki_se_tb;
   +@@ -886,6 +947,11 @@ module sheki_se_tb;
   @@ -1037,0 +1051,7 @@ index 0000000..656e92c
   +diff --git a/tests/cases/rate_switch_drained_credit_first.expected b/tests/cases/rate_switch_drained_credit_first.expected
   +new file mode 100644
   +index 0000000..656e92c
   +--- /dev/null
   ++++ b/tests/cases/rate_switch_drained_credit_first.expected
   +@@ -0,0 +1 @@
   ++no_credit_while_drained

Most of its lines are hunk headers of the patch whose line numbers moved with the added lines. The
substance is the one condition ``cycle < judge_from``, the case's five lines, the print's four lines,
the case's name in ``RATE_SWITCH_CASES`` and its expected list.

Cases
-----

The targets below ran in the release run (section Release run) and before it on the working build with
the files of commit 12858f1, with the same outcome. The check as it stood at 1.2 is
``tests/cases/drained_start_at_release.patch``, which ``make r12-rate-switch-start-cases`` applies to a
copy of the mended bench. That copy differs from the bench of commit e03eec4 only by the new case's
lines, which its runs leave out, and its two runs wrote the same logs as the release run of 1.2, apart
from the file name and line numbers in three warnings and the power-up line.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Run
     - Outcome
     - Target
   * - Random starts, start seed 1, offsets 0 and 500 ps, 1.2 netlist
     - pass, ``no_credit_while_drained`` 21 checked, 0 failed; drained powers up at 1
     - ``r12-rate-switch-netlist``
   * - The other nine runs of that target
     - pass
     - ``r12-rate-switch-netlist``
   * - The same two runs with the check as at 1.2
     - fail on ``no_credit_while_drained`` alone, 42 checked, 20 failed each, misses as at 1.2
     - ``r12-rate-switch-start-cases``
   * - The same two runs with a stray credit in the first drained period
     - fail on ``no_credit_while_drained`` alone, 22 checked, 1 failed (cycle 888, 5 cycles into
       the period)
     - ``r12-rate-switch-start-cases``
   * - Random starts, start seeds 1 to 5, offsets 0 and 500 ps, 1.2 netlist
     - 10 pass; drained powers up at 1, 1, 1, 0 and 1
     - ``r12-rate-switch-starts``
   * - The same on the 1.1 final netlist
     - 10 pass; drained powers up at 0, 1, 1, 1 and 1
     - ``r12-rate-switch-starts``
   * - Cases on the patched RTL
     - all eight fail exactly as listed: ``drained_credit`` (third period) and ``drained_credit_first``
       on ``no_credit_while_drained``, the other six on their own checks
     - ``eco-rate-switch-case``
   * - Mutants ``discard_unseen``, ``enqueue_unseen``, ``quiet_links_only``
     - each fails its run on ``no_credit_while_drained`` and the other listed check
     - ``eco-mutant-drained``
   * - The tests on the RTL of release 1.0
     - all eight runs fail exactly as listed, each on ``no_credit_while_drained`` among others
     - ``eco-rate-switch-release``

A run's power-up values depend on the netlist as well as on the seed, which is why the 1.1 netlist passed
the runs of start seed 1 at release 1.2: its drained register powers up at 0 there.

Power-on margin
---------------

The integration notes (section Power-on) now give the margin, from the RTL of the clock mux, the reset
synchronizers and the port registers. The mux's fast-side reset synchronizer takes the release at the
first or second rising edge of clk_fast after it, which is the only spread, since every later step is
synchronous to clk_fast. The first clk_core edge, which defines the credit and valid outputs, is then
the fifth or sixth rising edge of clk_fast after the release. The core reset synchronizer frees the
logic after two clk_core edges, so the port registers first take a neighbor's credit pulse or beat, or
the marker, at the seventh or eighth. The latest defining edge is thus one cycle before the earliest
sampling edge, the ordinary one-cycle path of a link, and the margin is one cycle, not under it.

``make r12-power-on`` (added after the release, commit bc3854c, and run again at commit b1846a5 with the
same edges, on the working build) binds a probe
into the rate-switch top and runs the load run from an unknown and from a random start on the 1.2
netlist. The bench releases both resets at 20,000 ps, at a falling edge of clk_fast, and both runs
print the same edges::

   netlist_final_random_seed1_offset0:
     release at 20000 ps, credit outputs 00011010
     clk_core edge 1 at clk_fast edge 5, 24500 ps: credit outputs 00000000, logic released 0
     clk_core edge 2 at clk_fast edge 6, 25500 ps: credit outputs 00000000, logic released 1
     first edge with the logic released: clk_core edge 3, clk_fast edge 7, 26500 ps

The netlist runs at zero delay, and the release falls half a cycle from a clk_fast edge, so they show
the early case of the spread only. The sixth and eighth edges of the late case rest on the RTL.

The margin needs every element to see the release within one clk_fast cycle. The mux leaves reset when
either reset rises, so an element whose ``apb_reset_n`` rises a cycle before the rest starts its clock a
cycle early. That case is review row T2. It is not tested, because the bench releases both resets
together.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran on a clean clone of the release commit 12858f1,
with the lock copied beside it, from 23:09 on 2026-12-21, in 53 minutes. All 27 steps passed, the two
new ones (``rate_switch_starts`` in 146 s and ``rate_switch_start_cases`` in 14 s) among them. The
sign-off of ``signoff/sheki_se_r12.toml`` with the release bars took 1,439 s::

   PASS  frozen       4 of 4 items passed, 154 s
   PASS  bench        18 of 18 items passed, 765 s
   PASS  gatesim      24 of 24 items passed, 903 s
   PASS  clocks       24 of 24 items passed, 1419 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sheki_se_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   27 passed, 0 failed

(excerpt). The record check passed against ``runs/signoff.csv``. Every figure of the report equals
that of the release run of 1.2 (setup +49.0 ps, hold +17.1 ps, power 99.524 mW among them) except the
RTL simulation time, so the file was not renewed. The project's own steps gave the figures of 1.2 too:
skew 31.5 ps and 194.8 ps from the mux at SS, clock-tree power 6.830 and 5.751 mW against 9.348 and
7.367 mW, 18 control outputs known after reset, 16 chains shifting through. ``signoff/pending`` is empty.

The clone's DEF, netlist and SPEF of 1.2 equal byte for byte those of the release run of 1.2 (its clean
clone of commit e03eec4), and so do those of 1.0 and 1.1. The three GDS files differ in their bytes and
are equal shape for shape (KLayout's layout comparison). The layout of 1.2.1 is therefore that of 1.2.

CI passed with an empty home folder on a clean clone of commit 12858f1 in 548 s (8 passed, 0 failed).


After the release
-----------------

A reading of the new targets after the release run found that ``make r12-rate-switch-starts`` at commit
12858f1 piped each group's make through ``sed``, so a failing run would have left the target passing.
The release run's log of that step prints ``pass`` for all 20 runs and no failure, so its outcome
stands. Commit b1846a5 judges each group on make's own status. With it, the target failed as it must on
the random start of seed 1 with the check as at 1.2 (``FAIL`` for both runs) and on start seed 4 alone
on the 1.2 netlist (``no run starts with drained at 1``), and passed as before on the committed seeds.
The expectation of ``make r12-rate-switch-start-cases`` was seen to fail on the passing runs of the
mended bench (``checks [] failed, expected [no_credit_while_drained]``).

Not checked
-----------

- The power-on margin between two elements rests on the RTL and on one element's netlist runs
  (``make r12-power-on``). No simulation holds two elements, a release that straddles a clk_fast
  edge, or resets released apart. ``make r12-power-on`` prints figures and judges none, and is not a
  step of ``make signoff``.
- The netlist simulations run at zero delay.
