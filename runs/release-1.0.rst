Release 1.0
===========

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran on a clean clone of commit a3d3301, with a copy of
the locked limits beside it and ``build/`` linked to an empty cache folder. It rebuilt the design from
the RTL to GDS and the hand-off views (714 s on 8 threads), checked the views (169 s, the cases 50 s),
ran the sign-off command with the release bars (4,965 s, about 83 minutes), and then the project's own
checks and their failing cases. All 16 steps passed in 7,253 s (121 minutes). CI ran on another clean
clone of the same commit during the flow and the first part of the sign-off command, and DRC draws with
other seeds ran beside it.

An earlier try with ``--record --release`` stopped at once: the command compares a release with the
record and writes the record only in a run of its own. The release run therefore compared its figures
with ``runs/signoff.csv`` of commit 549d20e, and all 18 recorded figures lay within 2%.

::

   PASS  slack        69 of 69 items passed, 1666 s
   PASS  clocks       ... port_skew/full/SS/clk_core 0.01288 ns (at most 0.05); 0 of 1085 port registers over
   PASS  ir           drop/VDD 0.86929 %, drop/VSS 1.0129 % (at most 2), at u_cell_buffer.g_bank[1].u_sram.u_macro
   PASS  drc          3 of 3 items passed, 2249 s
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
           note: 62648 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2649 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sheki_se: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   signoff steps took 7253 s
   16 passed, 0 failed

The worst setup path is a register file read, from bank 4 to an egress data register, at +46.0 ps in
mode ``full`` at SS with the scaled SS view (an estimate). Hold is +17.6 ps at FF, between two entries
of a descriptor FIFO through the scan input.

.. list-table:: Against the whole sign-off run of commit 549d20e (``signoff-release.rst``)
   :header-rows: 1

   * - Figure
     - Commit 549d20e
     - Commit a3d3301
   * - Setup, worst (full, SS)
     - +47.3 ps
     - +46.0 ps
   * - Setup, reduced and shift (SS)
     - +314 ps, +764 ps
     - +331 ps, +717 ps
   * - Hold, worst (FF)
     - +16.6 ps
     - +17.6 ps
   * - Port registers from their mean (SS)
     - 12.5 ps
     - 12.9 ps
   * - Clock tree skew, SS and FF (own check)
     - 34.5 ps, 20.4 ps
     - 32.9 ps, 25.0 ps
   * - Insertion from the mux, SS (own check)
     - 261.6 ps
     - 258.7 ps
   * - Static IR drop, VDD and VSS
     - 0.87%, 1.01%
     - 0.87%, 1.01%
   * - Power, workload at TT
     - 101.2 mW
     - 101.0 mW
   * - Synthesized cells, placed cells
     - 74,094, 84,245
     - 74,211, 84,623
   * - SLVT share
     - 6.9%
     - 7.9%
   * - Wire length
     - 544,915 um
     - 540,598 um
   * - Mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The project's own checks gave: scan shift through all 16 chains with 0 mismatches and every chain equal
to the stitcher's record; 18 control outputs known from 14 cycles after release in the four-state run;
rate switch on the RTL (16 runs) and the final netlist (4 runs) with the same figures as before (worst
5.50 slow cycles, 500 ps phases, 0 lost, duplicated or reordered over 81,103 and 20,594 copies); the
view check with every arc within 0.6 ps (4,606 figures in each of six views) and the LEF equal to the
DEF on all 1,187 pins; and every failing case failing as expected.

Closed in this release
----------------------

Release 1.0 closes the closure items: the register file views at SS and FF, the ECO stage,
the port clock gates at the first branch level, the tests that answer the mutant survivors, the
rate-switch and scan records, the coarse-feed IR estimate, and the corrected size and CI time. It also
closes the two owed-slot faults (Owed slot: the request during a cut and the staging of an owing cell).
The hand-off views are built by ``make handoff`` into ``build/handoff`` with a manifest, and ``make
check-views`` holds them to the final layout (Hand-off views). The chip-level mux constraints are
``constraints/sheki_se_clock_mux.sdc``, described with the fabric sequences in the Sheki-SE integration
notes.

DRC draws
---------

The deck runs on 51 of the die's 252 windows of about 10 um a draw, and ``--seed`` draws others. The
release layout was drawn 20 times in full: the release run's own draw and 19 runs of
``signoff run signoff/sheki_se.toml --only drc --seed N`` on a second clean build of commit a3d3301,
whose GDS is equal to the release run's shape for shape (KLayout's layout comparison; the files differ
only in their time stamps). The seeds were chosen to reach windows not yet drawn. Seed 5 ran in full from the
start; for seeds 6 to 35 a run was started and stopped once it had written its window clips, and the
seeds that added windows were run again in full. ``scripts/drc_window_cover.py`` places each clip on the grid of 18 by 14 windows from the shapes
that the clip cut.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Stock-rule markers (rules)
     - Windows new to the draws above it
   * - release run
     - pass
     - 62,648 (14)
     - 51
   * - seeds 5, 6, 7, 8, 9, 10
     - pass each
     - 62,667 to 64,712 (13 to 16)
     - 35, 34, 22, 22, 16, 17
   * - seeds 12, 13, 14, 16, 18, 19
     - pass each
     - 62,183 to 65,350 (15 to 16)
     - 6, 9, 4, 3, 3, 6
   * - seeds 20, 21, 25, 26, 27, 29, 31
     - pass each
     - 63,765 to 66,699 (13 to 17)
     - 2, 2, 1, 1, 1, 1, 2

No draw found a violation outside the rules that stock blocks break too. Together they drew 238 of the
252 windows. The other 14 (columns 8 and 9 in rows 3 to 5 and 8 to 10, and windows 6,10 and 11,9) lie
37% to 84% under the register file banks, which are black boxes in the GDS. None of them came up in any
of the draws whose clips were read: the default and seeds 5 to 35 on this layout, and the default and
seeds 1 to 4 on the layout of commit 549d20e. The default draw of this layout shares 46 of its 51
windows with that of the earlier layout, so the draw depends on the layout as well as the seed, and it
appears to pass over windows with few shapes. How the command draws was not read, and these 14 windows
were not checked.

CI
--

``.ci/run`` on a clean clone of commit a3d3301 with an empty ``HOME``: 7 passed, 0 failed in 837 s,
while the release run shared the machine. An earlier attempt in another clone was discarded: a restart
did not stop the first copy, so two copies ran in one folder and broke each other's builds. CI also
passed on a clean clone of commit 53abc69 (7 passed, 0 failed, 782 s) while the record run below shared
the machine.

After the release
-----------------

``make mutant-send``, one of the project's mutant cases, no longer ran on the release commit: its
harness and patch still named the slot manager's ``cut`` input, which the owed-slot fix removed. Nothing
ran the mutant cases, since neither ``make signoff`` nor CI called them, so the release run could not see
it. Commit 53abc69 mends both and adds ``make grant-bound``; ``make mutant-cases`` then passed whole on
the release RTL. ``make signoff`` now runs ``make mutant-cases`` and ``make grant-bound`` as two more
steps, which the release run did not have. Neither change touches the RTL or the layout.

Clock-tree power
----------------

The clock-tree power of the port clock gates at the first branch level (5.63 mW against 4.13 in the
sustained workload, 3.76 against 2.98 with idle ports, at TT) comes from the attempt runs on the
placement of the first full pass (Port clock gates at the first branch level, section Clock-tree
power). The tree of the released layout was not measured this way.

Record
------

A record run and a release run cannot be one run, so ``signoff run signoff/sheki_se.toml --record -j 8``
ran afterwards on the release layout of the same clone, into a folder of its own. It ended in SIGNOFF
PASS (28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable) with the same
figures as the release run, the slack to the picosecond (setup 0.046002 ns, hold 0.017576 ns), and wrote
``runs/signoff.csv``, which is committed from it.
