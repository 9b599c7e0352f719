Release 1.1: drained by functional ECO
======================================

Release 1.1 changes one function of release 1.0. ``STATUS.drained`` now waits until no staging can
free a cell before hold clears, so that no credit pulse follows it, and the fabric sequences need no
wait after it (Sheki-SE specification, section Hold, drain and the rate switch). The change was made
as an ECO on the final database of release 1.0: the committed RTL, testbench and flow are those of
1.0, and ``make`` applies the patches in ``eco/`` to a copy of the project under ``build/eco1``.

Cause
-----

Under hold the descriptor FIFOs keep staging, and a discarded cell is freed when it is staged. In
1.0, ``drained`` counted 16 cycles of quiet links alone, and a discarded cell behind other
descriptors still counted in ``held``, so ``drained`` rose while its credit was still to come. The
1.0 rate-switch test saw such a pulse up to 54 cycles after ``drained``, inside the 100-cycle wait
of the 1.0 sequence. The patched testbench, which drops the wait and fails on any pulse after
``drained``, fails on the 1.0 RTL in every rate-switch run (82 late pulses over the 16 load runs, 46 to
55 cycles after ``drained``) and in every direct run (42 to 46 cycles after it). Those figures come from
the copy of the project with the patches of commit 95494da and the RTL of 1.0 put back, run with ``make
rate-switch`` there; ``make eco-rate-switch-release`` repeats the first load run and the direct runs.

Fix
---

The patch ``eco/drained-rtl.patch`` adds one register to the scheduler, ``staging_active``, which is
set when staging was not still in the cycle before: a descriptor in the lane registers, a FIFO head
held back, or a change of the token holder or of its reserved queues. The rate control clears its
quiet counter whenever hold is clear, a beat or egress credit pulse is seen, or that register is
set. The ``drained`` register's own condition is unchanged. ``ID`` reads 0x5345_0002. The
specification defines ``drained`` by quiet cycles counted only under hold and started again by any
staging, held-back head or move of the reservation token, and derives its safety and its bound of
1,312 cycles.

The review of the change before its RTL was written gave rows E1 to E8 of the design review. It also
corrected the lone-reset sequence, which now holds every other feeder of a downstream neighbor, and
the wait that a fabric with 1.0 elements needs after ``drained`` (1,300 cycles, not 100). The link
model (``make model``) finds the lost credit with the 1.0 rule, in a run that must fail, and passes
every check with the rule of 1.1, deadlock included (Protocol models).

ECO
---

``make eco-final`` runs four stages on ``build/final/sheki_se.odb`` of 1.0. The figures below come from
its run on the working build with the files of commit 6038bb7, whose last stage ran at 07:35; the ECO's
inputs have not changed since. A clean clone of commit 1b8da3d rebuilt the 1.0 layout and the ECO's
layout from the committed files in 10 minutes, and the DEF, netlist and SPEF of both were equal byte for
byte to those of the working build:

1. ``eco-changes``: the patched RTL is synthesized with the 1.0 settings, and the equivalence tool
   compares the 1.0 and the patched synthesized netlists register by register. The new register is
   cut into an input of both, and each point found is cut in turn until the rest is proved equal:
   three rounds found seven changed points, ``quiet_count[0]`` to ``[4]`` and ``response_data[0]``
   and ``[1]`` (the ``ID`` bits).
2. ``eco-edit`` (``flow/functional_eco.tcl``): the cones of the eight points are copied from the
   patched netlist into the database, down to logic that the 1.0 layout already has (matched by
   structure, with buffers, sizes and inverter pairs ignored), so 211 gates were copied instead of
   397 and 137 existing nets were reused. The 1.0 gates left without loads were removed. The new
   register became an SDFHx1 scan flop on the clock leaf of its nearest clk_core register and was
   spliced into chain 11 at position 205, one of the shortest chains, so every chain still holds
   981 or 982 flops. The new cells were placed beside their pins with every other cell locked, and
   the touched nets were routed incrementally.
3. Fill and extraction, with ``flow/finish.tcl`` of 1.0.
4. Repair (``flow/eco_repair.tcl``) of the new cells and their nets alone, at both corners, aimed at
   the 1.0 layout's own worst slack, then routing, fill, extraction and the final DEF, netlist,
   SPEF and GDS.

The first repair reached every cell on the changed nets and let an unchanged path of the occupancy
order (``u_rank.below[23]``) fall from 43.7 to 11.9 ps, because the copied cones load existing
register outputs. Repair was then kept to the new cells, with 15 buffers isolating the new loads.

.. list-table:: The ECO's figures (``build/eco1/final/figures.txt``, sign-off's frozen check)
   :header-rows: 1

   * - Figure
     - Edit
     - Repair
     - Whole ECO
     - Goal
   * - Cells added
     - 212
     - 16
     - 228
     - at most 424
   * - Cells removed
     - 76
     - 0
     - 76
     - at most 211
   * - Cells moved
     - 0
     - 0
     - 0
     - 0
   * - Nets rerouted (the ECO's count, sign-off's)
     - 1,177
     - 16
     - 1,193, 1,265
     - at most 2,544
   * - Router violations
     - 0
     - 0
     - 0
     -

The goals come from the patch's synthesized size: 212 cells in the copied cones, as many again for
repair, no more cells removed than copied, and six rerouted nets for each cell added (three of its
own and as many neighbors that the router moves).

.. list-table:: Worst slack before and after, in ps (``make eco-timing``, extracted, one session a
   mode and corner)
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - full, SS
     - +43.71
     - +42.76
     - +39.51
     - +39.51
   * - full, FF
     - +297.87
     - +297.12
     - +18.05
     - +18.05
   * - reduced, SS
     - +188.28
     - +186.80
     - +39.51
     - +39.51
   * - reduced, FF
     - +477.61
     - +477.96
     - +18.05
     - +18.05
   * - shift, SS
     - +188.28
     - +186.80
     - +39.51
     - +39.51
   * - shift, FF
     - +574.25
     - +573.47
     - +18.05
     - +18.05

Tests and proof
---------------

The patched testbench (``eco/drained-bench.patch``) has no wait after ``drained`` and fails on any credit
pulse after it. Its results on the patched RTL, the ECO's netlist and the 1.0 RTL are in
``runs/rate-switch.rst`` (section Release 1.1). In short: no late pulse in 338 switches on the RTL and 86
on the ECO's netlist, drain times of 16 to 77 cycles against the bound of 1,312, and every run of the 1.0
RTL failing on its late pulses (runs of the patches of commit 6038bb7). Commit 097ae14, after the
release, adds three direct runs that chain stagings under hold across the FIFOs; with them the figures are
342 and 90 switches, no late pulse, and drain times of 54 to 438 cycles (runs on the working build of
that commit), while the 1.0 RTL fails them too. ``make eco-staging-still`` proved on the patched scheduler, with queues of
16, that once ``staging_active`` has been low for 16 cycles of hold no head is staged, discarded or popped
while hold stays set (k-induction at depth 20, 221 s), checked it from reset with queues of 4 (BMC to
depth 25), showed it false with a window of 5 cycles (at step 17: a distribution head sees the new
occupancy order one cycle after a staging, before the register rises), and covered the count reaching 16
with two ports waiting behind a reservation. The rate control sets ``drained`` in the cycle after its
count reaches 15, so the assertion on the lane registers at 16 covers every staging decision from that
cycle on. The proof takes the FIFO heads as free inputs that change only after their own pop or while
held back, and leaves out phase loads by a slot marker, which only move the staging phases of a state
that no longer changes.

Sign-off
--------

``make signoff-run-eco SIGNOFF_FLAGS="--record -j 8"`` ran on the working build of commit 1b8da3d (68
minutes), whose ECO layout a clean clone of that commit rebuilds byte for byte::

   PASS  frozen       7 of 7 items passed, 482 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 76 changes
   PASS  slack        69 of 69 items passed, 1144 s
   PASS  drc          3 of 3 items passed, 2472 s
           note: 62723 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2714 s
           note: survivor 100 (control): .../eco1/src/rtl/se_ingress_port.sv:139: '!slot_owed' stuck at 1
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sheki_se_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff-run-eco SIGNOFF_FLAGS="--release -j 8"`` then ran on the same build with the files of
commit 95494da (67 minutes) and compared its figures with that record::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sheki_se_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release run
~~~~~~~~~~~

Release 1.1 is commit 2b15292, the files of commit 95494da with CI's core shares, the 1.0 rate-mode timing
read from ``make final``, the formal task loop shared and each figure's run named. Its layouts are those
of commit 95494da, the first whose ECO configuration passed with the release bars. On a clean clone of it,
with the lock copied beside it, ``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran from 13:09 to 15:36 on
2026-12-21 (147 minutes) and passed all 23 of its steps: the 1.0 flow (272 s), the ECO and its equivalence
(322 s), the hand-off views and their checks with their failing cases, the sign-off command on each
configuration, and the project's own checks on the ECO's layout, netlist and patched RTL with their
failing cases, among them the patched testbench failing on the 1.0 RTL, the staging proof, the planted
mutants, the mutant cases and the grant bound. The 1.0 and ECO final DEF, netlists and SPEF of that clone
are equal byte for byte to those of the working build, built from scratch with the flow files of commit
98198c8 (its 1.0 layout was built before the make template of commit aea923c was in place, by the same
commands), and their GDS files are equal shape for shape (KLayout's layout comparison; the files differ in
their date stamps).
Excerpts of its step logs (``build/signoff_steps/signoff.log`` and ``signoff_eco.log``; lines left out)::

   == signoff: make signoff-run
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        69 of 69 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 1691 s
   PASS  mutants      2 of 2 items passed, 1980 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sheki_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff passed in 3531 s
   == signoff_eco: make signoff-run-eco
   PASS  frozen       7 of 7 items passed, 281 s
   PASS  slack        69 of 69 items passed, 882 s
   PASS  drc          3 of 3 items passed, 1503 s
           note: 62723 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1736 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sheki_se_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == signoff_eco passed in 2876 s
   ...
   23 passed, 0 failed

Of the 147 minutes, 59 went to the sign-off of the 1.0 layout, 48 to that of the ECO's layout and about
15 to the flow, the ECO and the views before them.

Both configurations compared their figures with ``runs/signoff.csv`` (the record check) and matched. The
figures of the two runs: setup slack +46.0, +330.8 and +717.2 ps in full, reduced and shift at SS for 1.0,
and +45.1, +330.0 and +717.2 ps for 1.1; hold +17.6 ps at FF for both; cell area 12,213 and 12,230 um2;
power 101.0 and 101.1 mW; no router violation and no deck marker outside the stock rules (62,648 and
62,723 markers in them); the ECO's figures 228 cells added, 76 removed, none moved or resized and 1,265
nets rerouted.

The worst setup path is the register file read of 1.0, from bank 4 to an egress data register, at +45.1
ps (full, SS, with the scaled SS view: an estimate). The ECO's cones are not on it. None of the 50 mutants
that the command drew fell in the changed logic.

After the release
~~~~~~~~~~~~~~~~~

Commits after 2b15292 share procedures between the two ECO scripts (``flow/eco_common.tcl``), write the
GDS, timing and pictures of both final layouts with one make template, share the equivalence macro, and
move the tables that both sign-off configurations share into ``signoff/sheki_se.common.toml``. With the
files of commit 65dbc7b, on the working build (built from scratch with the files of commit 98198c8, whose
final DEF, netlists and SPEF of both layouts equal the release run's byte for byte), on 2026-12-21:

- every step of ``make signoff`` but the two sign-off runs, in the order of ``scripts/signoff_steps.sh`` and by
  a scratch script that repeats its step list (not committed), passed: 21 passed, 0 failed, in 1,574 s, the chain runs of the rate-switch test among them;
- ``make signoff-run-eco SIGNOFF_FLAGS="--release -j 8"`` gave
  ``SIGNOFF PASS sheki_se_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults`` in 2,373 s,
  beside those steps;
- ``make signoff-run SIGNOFF_FLAGS="--release -j 8"`` then gave
  ``SIGNOFF PASS sheki_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 2,802 s.

These runs were made on the working build, not on a clean clone, so the release run of commit 2b15292
remains the one that signs off release 1.1.

DRC draws of the changed windows
--------------------------------

The deck runs on 51 of the die's 252 windows of about 10 um a draw, and the release run's draw of the ECO's
layout chose the same 51 windows as its draw of the 1.0 layout. ``scripts/eco_windows.py`` lists the
windows that hold a cell the ECO added, removed, resized or moved: 52, of which that draw reached 9.
Seeds 5 to 35 were each started with ``signoff run signoff/sheki_se_eco1.toml --only drc --seed N`` on the
working build of commit 98198c8, whose ECO GDS equals the release run's shape for shape, and stopped once
they had written their clips (seeds 15, 18 and 35 were stopped before that and not read). Eight seeds,
picked one after another for the most changed windows not yet drawn, then ran in full, three at a time
with 5 jobs each, on 2026-12-21::

   $PYTHON_EXE scripts/eco_windows.py 178.47 138.78 build/final/sheki_se.def build/eco1/final/sheki_se.def \
     <release run> <seed 10> <seed 9> <seed 21> <seed 14> <seed 26> <seed 16> <seed 8> <seed 24>
   changed cells lie in 52 windows: 2,8(2) 3,3(1) ...
   ...
   drawn: 52 of 52; not drawn:

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Stock-rule markers (rules)
     - Changed windows new to the draws above it
   * - release run
     - pass
     - 62,723 (14)
     - 9
   * - seeds 10, 9, 21, 14
     - pass each
     - 63,415 to 64,686 (15 to 16)
     - 15, 9, 6, 4
   * - seeds 26, 16, 8, 24
     - pass each
     - 63,606 to 65,433 (13 to 16)
     - 4, 2, 2, 1

No draw found a violation outside the rules that stock blocks break too, so every window that holds a
changed cell passed the deck. Together the nine draws reached 217 of the 252 windows of the ECO's layout.
Wires of the 1,265 rerouted nets that leave these 52 windows were not traced, and the windows they cross
are drawn only where a seed reached them.

Mutants of the changed logic
----------------------------

``make eco-mutant-drained`` plants seven mutants of the patch, each on its own copy of the patched RTL, and
requires each to be caught (86 s on the loaded machine, on the working tree whose files became commit
95494da):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
     - What fails
   * - staging condition without the discard term
     - ``+direct=lone_reset_distribution``
     - ``credit_to_reset_element``, ``no_credit_while_drained``
   * - without the staging term
     - ``+direct=discard_behind``
     - ``late_credit``, ``no_credit_while_drained``
   * - without the held-back term
     - ``make eco-staging-still``, task ``from_reset``
     - the register stays low at the count of 16 (step 17)
   * - without the token and reservation terms
     - ``make eco-drained-timing``, task ``from_reset``
     - ``drained`` early (step 22)
   * - quiet count not cleared while hold is clear
     - ``make eco-drained-timing``, task ``from_reset``
     - ``drained`` 1 to 13 cycles after hold (step 18)
   * - quiet count without the staging register (release 1.0)
     - ``+direct=discard_behind``
     - ``late_credit``, ``no_credit_while_drained``
   * - ``ID`` of 1.0
     - ``+test=registers``
     - ``registers_reset_values``, ``registers_pslverr``, ``registers_access_clock_stopped``

The held-back term, the token terms and the clearing under hold escape every simulation: a head is held
back for at most eight cycles after the last beat, inside the quiet cycles, the token settles well inside
them, and the early ``drained`` of the last two only breaks the timing that the specification states.
``make eco-drained-timing`` was written for them. It puts the scheduler and the rate control together and
proves that ``drained`` rises exactly 16 cycles after hold, 17 after the last beat or egress credit pulse
and 18 after the last cycle in which staging was not still (k-induction with queues of 16, 11 s; from
reset with queues of 4, 18 s). A mutant counts as caught only where the same check passes on the patch.

.. list-table:: Release 1.0 against release 1.1 (sign-off runs; 1.0 from ``runs/release-1.0.rst``)
   :header-rows: 1

   * - Figure
     - 1.0 (commit a3d3301)
     - 1.1 (ECO)
   * - Setup, full, reduced, shift (SS)
     - +46.0, +331, +717 ps
     - +45.1, +330, +717 ps
   * - Hold (FF)
     - +17.6 ps
     - +17.6 ps
   * - Port registers from their mean (SS)
     - 12.9 ps
     - 12.6 ps
   * - Clock tree skew SS and FF, insertion from the mux (own check)
     - 32.9, 25.0 ps; 258.7 ps
     - 33.5, 25.4 ps; 259.7 ps
   * - Static IR drop, VDD and VSS
     - 0.87%, 1.01%
     - 0.87%, 1.01%
   * - Power, sustained workload (TT)
     - 101.0 mW
     - 101.1 mW
   * - Cell area, placed cells
     - 12,213 um2, 84,623
     - 12,230 um2, 84,775
   * - Synthesized cells
     - 74,211
     - 73,941 (the patched RTL synthesized alone)
   * - Signal nets, routing violations
     - 86,328, 0
     - 86,480, 0
   * - DRC stock-rule markers (51 windows)
     - 62,648
     - 62,723
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Credit pulses after ``drained``, no wait
     - 82 in 16 runs (the patched test)
     - 0

CI runs
-------

CI runs the function checks of the patched design (``signoff/sheki_se_eco1.toml``) beside those of
1.0. Its own run on commit 2b15292, when that commit landed, passed in 1,045 s. These runs were made on
clean clones, and the five with a result in the table ran with an empty home folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
     - Load and setting
   * - 2f25267
     - not recorded
     - 1,355 s
     - the two function checks one after the other
   * - 1b8da3d
     - 8 passed, 0 failed
     - 1,401 s
     - beside the sign-off run of the ECO
   * - 8e9b63e
     - 8 passed, 0 failed
     - 1,142 s
     - the function checks side by side, the early sign-off on 8 jobs
   * - fcb3355
     - 8 passed, 0 failed
     - 910 s
     - beside the flow steps of the release run
   * - 5ef7400
     - 8 passed, 0 failed
     - 1,116 s
     - beside three DRC draws, with the shared sign-off tables
   * - a1d4bf7
     - 8 passed, 0 failed
     - 750 s
     - alone

On the clean clones of commits 8e9b63e, fcb3355, 5ef7400 and a1d4bf7, with the two function checks side
by side, CI took 750 to 1,142 s, close to its 20-minute aim. On a clean clone of commit a3d3301, release
1.0, it had taken 837 s (Release 1.0, section CI).

Open after the release
----------------------

- The drain times measured stay below the bound of 1,312 cycles. The load runs of the release run
  drain within 77 cycles, and three direct runs added after the release (``drain_chain``,
  ``drain_chain_reduced`` and ``token_chain``, on the working build of commit 097ae14) chain stagings
  under hold across the FIFOs and reach 438 cycles, with 111 cells staged or discarded under hold. The
  bound itself rests on the derivation in the specification and on the proof of ``make
  eco-staging-still``, not on a run. ``drain_chain`` depends on the cycle in which hold lands and fails
  ``case_setup`` when a chain does not form (Rate switch at the clock mux output, section Release 1.1).
- The proof of the staging condition leaves out phase loads by a slot marker after ``drained`` and takes
  the ingress ports' FIFO heads as an assumption (section Tests and proof).
- The distribution-mode lone reset is reached only after a change from routing mode, since its state
  needs every output at 16 cells.
- Sign-off's mutant draw of the patched RTL left two of the three survivors of release 1.0 (100 and
  104), with mutant 27 set aside by the command's own rule. None of its 50 mutants fell in the changed
  logic, which the seven planted mutants cover (section Mutants of the changed logic).
- DRC reached every window that holds a changed cell, but wires of rerouted nets outside those windows
  were not traced (section DRC draws of the changed windows).
- There is one level, so the ``levels`` check (flat timing across a hierarchy) does not apply to either
  layout.
