Release 1.3: marker, downstream limit and reset rules
=====================================================

Release 1.3 mends three faults of the RTL of release 1.2.1 and states the rule that the chip's reset
controller must keep for the two reset pins. The RTL change is ``eco/r13-rtl.patch``, applied after
the patches of release 1.1 in the patched copy under ``build/patched/src``, and the design is laid out
again with the flow of release 1.2 into ``build/r13``. The 1.2 layout is built beside it from the copy
of release 1.2.1 (``build/r121/src``, ``make r12-reference``) as the frozen start of the sign-off and
the LEF that the 1.3 LEF must equal.

Faults and mends
----------------

A marker that moved the phase of a drained element met a beat 0 captured with it (review row F1). A
marker is judged in the cycle after the edge that captures it, against ``drained``, which describes
the cycle before. A beat 0 captured at the same edge as the marker was therefore in the input
register while the phase jumped, and its cell's write window took part of its banks from the old
phase and part from the new. The new test ``marker_with_beat`` on the RTL of 1.2.1::

   MISS marker_with_beat_copy_intact at 1480000 ps, cycle 1480: output 3 sent a cell that is not owed, header a24f100c4998b54b
   CHECK marker_with_beat_slot_errors FAIL (58 checked, 8 failed)
   CHECK marker_with_beat_copy_intact FAIL (171 checked, 15 failed)

Every miss is at offset 0, with one or two copy faults and one slot-error miss on each input. A marker of 1.3 loads only if no ``ingressN_valid`` was
captured at its edge, and otherwise counts a slot error when it is out of phase.

A marker that moved the phase at the edge at which hold cleared sent a copy on the wrong output (row
F2). The candidate heads and the credit of the output that selects in the first cycle of the new
phase were registered from the old phase. ``marker_at_hold_clear`` sweeps the marker from 12 cycles
before to 12 after the write that clears hold, with every phase jump, and on 1.2.1 found a second
failing offset one cycle later, a marker judged in the first cycle without hold while ``drained``
still read 1, which loaded with a select of the old phase in flight::

   marker 0 cycles from the write that clears hold: loaded in 7 of 7 trials, copy faults in 7
   marker 1 cycles from the write that clears hold: loaded in 7 of 7 trials, copy faults in 7
   CHECK marker_at_hold_clear_copies_intact FAIL (2821 checked, 502 failed)

In 1.3 a marker loads only with hold set in the cycle in which it is judged, and no output selects
in the first cycle of a new phase (``phase_loaded``, from the cell phase unit to the scheduler). On
1.3 the same sweep gives::

   marker 0 cycles from the write that clears hold: loaded in 7 of 7 trials, copy faults in 0
   marker 1 cycles from the write that clears hold: loaded in 0 of 7 trials, copy faults in 0

``DOWNSTREAM_LIMIT`` 0 let one copy leave (row F3). The registered egress pulse counted as a
candidate credit ahead of the cap. ``downstream_limit_zero`` on 1.2.1::

   MISS downstream_limit_zero_no_copy at 512000 ps, cycle 512: one pulse on egress0_credit in a cycle of phase 6 let 1 copies leave on output 0
   CHECK downstream_limit_zero_no_copy FAIL (65 checked, 8 failed)

In 1.3 the pulse counts only under a nonzero limit. The same term also stops a select right after
the limit is lowered to 0 from a nonzero count, which the old term let through. That case is argued
from the RTL and not tested, because the bench cannot see the edge at which a limit write takes
effect.

``make r13-bench-release`` runs the three tests on the 1.2.1 copy and passes only if each fails on
exactly the checks of ``tests/cases/bench_1_2_1_*.expected``. On a copy with the 1.3 RTL, where all
three pass, it fails as it must.

Reset pins
----------

The clock mux takes its power-on reset from an OR of ``core_reset_n`` and ``apb_reset_n``, so a lone
reset of one domain that ends as one of the other begins clears the mux if the two overlap (row F4). A
trial bench run with the pins overlapping by 300, 600 and 900 ps at reduced rate, whose test is not in
the tree, returned the 1.2.1 element to full rate in all six pairs (``STATUS 00000008``). An overlap
shorter than a full pulse at the three reset synchronizers can clear some of them and not others, which
no zero-delay run shows.

A mux that samples each pin with its own two-flop synchronizer on clk_fast, and takes a power-on only
from both pins seen low at three clk_fast edges in a row, was built and run in trial copies that are
not in the tree. It kept the rate in the same six pairs, but was set aside for three reasons:

- The mux's flops power up unknown and nothing clears them until the filter has seen both pins low
  at three edges, so for the first clk_fast cycles after power is applied clk_core can carry edges of
  both sources.
- Every power-on release reaches the first clk_core edge three clk_fast cycles later, which moves
  the power-on figures of the integration notes.
- With the later start, the existing ``credits`` run's random traffic took another course, and in the
  trial run one coverage check failed: ``CHECK credit_violations_under_load FAIL (928 checked, 1 failed)``, input 0
  sent no cell without a credit. Passing it would have meant changing an existing test.

Release 1.3 keeps the OR. The integration notes (section Resets) require the two pins never to
overlap outside power-on, with the rise of one at least 1 ns ahead of the fall of the other at the
element's pins, and say what an overlap does. The constraints' comments now name the OR. The new
bench run ``resets_apart`` runs lone resets 1 and 3 ns apart in both orders at reduced rate, and the
rate is kept in every pair on 1.2.1 and on 1.3. The overlap runs and the trial mux are not in the
tree, since the overlap is outside the rule.

Layout
------

The first layout of the 1.3 RTL stopped at the clock tree stage::

   Error: cts_port_gates.tcl, 73 cts: the registers of g_egress\[2\].u_port.u_gate.g_rvt.u_cell span 50.1 x 10.5 um, more than 50 um

The data registers of egress ports 0 to 2 lay between the read crossbar and their pins, in boxes of
50.1 to 53.5 by 10 to 12 um. Their paths had 100 ps or more of slack at placement, so the spread came
from wire length, not timing. The rule of the stage bounded each side of the box by 50 um, which was
meant to keep every register within 50 um of the gate at its middle. The stage now bounds that reach
directly, half the width plus half the height of the box, at the same 50 um, and these ports reach
32 um at most. The 1.2 layout rebuilt with the new rule byte for byte.

The pictures ``doc/sheki_se_routed.png`` (``make r13-final``) and ``doc/sheki_se_routed_m6_m7.png``,
the wires on M6 and M7 (``make r13-wires-picture``), were drawn in the build of the release clone of
commit 9492fac after its release run.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran on a clean clone of the release commit 9492fac,
with the lock copied beside it, from 23:38 on 2026-12-22, in 56 minutes. All 27 steps passed. The
sign-off of ``signoff/sheki_se_r13.toml`` with the release bars took 1,782 s (excerpt)::

   PASS  design       14 of 14 items passed, 148 s
   PASS  frozen       4 of 4 items passed, 178 s
   PASS  bench        18 of 18 items passed, 586 s
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  mutants      2 of 2 items passed, 1233 s
   PASS  clocks       24 of 24 items passed, 1763 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sheki_se_r13: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup slack is +44.2 ps at SS in full rate, on a register file read into an egress register (an
estimate, since the bank views are), hold +17.3 ps at FF, and power 99.33 mW with 5.70 mW in the
clock network. Every figure of the report equals that of the working run of ``runs/signoff.csv`` except
the RTL simulation time. The sign-off bench holds twelve runs, its limit, so the new tests run within
three of them: ``credits,downstream_limit_zero``, ``rateswitch,resets_apart`` and
``reset_apb_marker,marker_with_beat,marker_at_hold_clear``. The first working sign-off listed them as
four more runs and failed its design check on that alone. ``signoff/pending`` is empty.

The project's own steps gave 27.1 ps of skew and 190.6 ps from the mux at SS, clock-tree power of
7.072 and 5.850 mW against 9.348 and 7.367 mW for 1.1 (24.3% and 20.6% less), 15 clk_core chains of
982 flops and one apb_clk chain of 62, all shifting through, and 18 control outputs known after
reset. The 1.3 DEF, netlist and SPEF equal those of the working build byte for byte, and the 1.2
layout, the frozen start, equals a build of commit 4877b8e in all three. ``make r13-power-on`` on the
working build at commit 9492fac, whose netlist is the release run's, printed the first clk_core edge at
the fifth clk_fast edge after the release and the first sample at the seventh, as on 1.2.

CI passed with an empty home folder on a clean clone of commit 9492fac in 478 s (9 passed, 0 failed),
the new tests on the RTL of 1.2.1 among its steps.

After the release
-----------------

A reading of the change after the release run led to two commits that do not touch the layout. The
recovery that ``resets_apart`` had copied from the lone-reset-during-switch test became one task of
the testbench (33801eb); the logs of ``reset_core`` and ``rateswitch,resets_apart`` stayed the same
but for the line numbers of two compiler warnings. ``scripts/r12.mk``, which ``scripts/r13.mk``
replaces, left the tree, and the 1.1 clock-power base moved to
``tests/cases/clock_power_release_1_1.tsv`` (bb352b0). Later commits corrected these records. On the
working build, sign-off's design and bench checks, ``make r13-bench-release``, ``make
r13-clock-power`` (24.3% and 20.6% less) and its failing case were run again and gave the results
above, and CI passed on a clean clone of commit 60d9d8e in 538 s (9 passed). The whole release run
was not repeated. Commit ded4025 later changed the wording of the specification and interface
alone, and CI passed on a clean clone of it in 470 s (9 passed).

DRC draws
---------

The deck runs on 51 of the die's 252 windows of about 10 um a draw. The sixteen seeds that the draws of
release 1.2 used (Release 1.2, section DRC draws) ran in full on the release clone's build, whose 1.3
GDS is the release run's, with ``signoff run signoff/sheki_se_r13.toml --only drc --seed N -j 3``,
four and then eight at a time, from 00:43 to 01:30 on 2026-12-23. Every draw passed, with 63,448 to
66,216 markers in 13 to 17 rules that stock blocks break too (the release run: 63,311 in 16).
``scripts/drc_window_cover.py`` placed their clips on the window grid::

   $PYTHON_EXE scripts/drc_window_cover.py 178.47 138.78 <release run> <seeds 6 13 1 2 14 16 22 8 21 5 29 9 23 24 25 33>
   ...
   drawn: 235 of 252 windows
   not drawn: 0,13 6,10 8,4 8,5 8,6 8,8 8,9 8,10 9,3 9,4 9,5 9,8 9,9 9,10 11,5 11,9 17,6

Their logs were later deleted with a scratch folder, so the same sixteen draws ran again on the
release clone's build from 03:26 to 04:15 on 2026-12-23, five at a time with three jobs each. Every
draw passed again, with 63,448 to 66,216 markers in 13 to 17 stock rules, and they drew the same 235
windows.

Fourteen of the 17 windows not drawn lie over the banks, as on 1.2. The seeds drew other clips of the
1.3 layout than of 1.2, so windows 0,13, 11,5 and 17,6, drawn on 1.2, were not drawn here.

Open after the release
----------------------

- The overlap of the two reset pins is a rule for the chip, not a property of the element, and no run
  overlaps them.
- The limit lowered to 0 at the edge before a select is argued, not tested.
- ``marker_with_beat`` and ``marker_at_hold_clear`` take a marker that counted no slot error as loaded,
  and check the outcome, intact copies, rather than the missing select in the first cycle of a new
  phase. The window of ``marker_at_hold_clear`` rests on a first trial that finds where the write
  takes effect, and the test fails if the window misses that edge.
- ``resets_apart`` cannot fail on any release so far; it checks the rule of the pins, not a fault.
- The netlist simulations run at zero delay.
- 17 of the 252 DRC windows of the 1.3 layout were not drawn, 14 of them over the banks.
