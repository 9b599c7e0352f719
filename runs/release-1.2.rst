Release 1.2: port clock gates beside their registers
====================================================

Release 1.2 is the function of release 1.1 in a new layout whose 16 port clock gates stand beside
their own registers instead of at the first branch level of the clk_core tree (Sheki-SE
specification, section Port clock gates). The RTL is the patched RTL of 1.1, synthesized with the
settings of 1.1, and the floorplan, pins, macros and power grid are those of 1.0. ``make r12-final``
runs the whole flow on the patched copy under ``build/eco1/src`` into ``build/r12`` with
``CLOCK_GATE_PLAN = registers``, which selects ``flow/cts_port_gates.tcl`` for the clock tree
stage. Releases 1.0 and 1.1 keep ``flow/cts.tcl`` with unchanged inputs, so their layouts rebuild as
before.

Cause
-----

The first-branch rule hung each gate on the root buffer's net with a trunk of its own, because the
plan expected a gate deeper in the tree to break the insertion budget (review row R12). The trunks
keep running for the ungated registers at each edge, and each port had a trunk besides. The record
of the attempt runs (Port clock gates at the first branch level) showed a tree with the gates just
above their leaf buffers meeting every budget and drawing less power, but its power figures priced
the ungated tree at about a third of the clock rate (that record, section Correction).

Baseline
--------

``make clock-power`` prices every cell from the mux output to the registers at TT on the extracted
final layout, with the mux output at the clock rate and each gate's output at the duty of its
enable, from the ``workload`` run (its measured window of 2,000 cycles, every enable high) and the
``hotspot`` run (its first recording window of 1,642 cycles: ingress enables high 0%, 94 to 96% and
3%, egress 66% and 45 to 46%). All idle sets every enable low. On the final layout of release 1.1,
by ``make clock-power`` on the working build with the files of commit 9e9b5ef, whose 1.1 layout
equals that of the release run of 1.1 byte for byte; the release run of 1.2 gave the same figures in
its ``clock_power`` step:

.. list-table:: Clock-tree power of release 1.1 at TT, full rate (mW)
   :header-rows: 1

   * - Workload
     - Tree
     - Below the gates
     - Gates
     - Ungated
   * - Sustained
     - 9.348
     - 3.776
     - 0.060
     - 5.512
   * - Idle ports
     - 7.367
     - 1.817
     - 0.039
     - 5.512
   * - All idle
     - 5.556
     - 0.022
     - 0.022
     - 5.512

The tree has 790 cells: the root buffer, 16 gates, 57 trunk repeaters, 50 delay buffers, 8 register
file clock buffers, the ungated top and 657 buffers of the tree builder. Sign-off books 802 cells
as clock power, these and the mux and source clock cells, 6.976 mW in the release run of 1.1, with
the activity of its own simulation of the whole ``workload`` run (8,736 ns): the ungated side at the
clock rate, 5.37 mW, and the gated side at 0.75 to 1.04 transitions a cycle, 1.57 mW. Read from the
release run's per-instance table (``power/instances.tsv``):

.. list-table:: Clock cells of release 1.1 as sign-off books them (TT, its workload)
   :header-rows: 1

   * - Cells
     - Count
     - Power
   * - Root buffer and ungated top
     - 2
     - 41.8 uW
   * - Port gates (ICGx4)
     - 16
     - 34.9 uW
   * - Trunk repeaters
     - 57
     - 256.9 uW
   * - Delay buffers
     - 50
     - 89.1 uW
   * - Tree builder's buffers, gated / ungated
     - 288 / 369
     - 1.198 / 5.055 mW
   * - Register file clock buffers
     - 8
     - 264.4 uW
   * - Mux and source clock cells
     - 12
     - 35.5 uW

The specification's sign-off bounds (``clock_power_mw`` at most 5.97 and ``power_mw`` at most 100.07)
are 1.0 mW below the release run's figures.

Attempts
--------

Each attempt ran the flow from the same placement through fill, extraction and the timing ECO stage.
Tree power is ``make clock-power`` on each attempt's final layout: attempt 1 on the working build with
the files of commit b30c06f, attempt 2 in a scratch copy of those files with its change, attempt 3
with the files of commit 80cff02. Sign-off's figures are the ``power`` check of the ``--record`` runs
of attempts 1 and 3 on the working build.

Before attempt 1, a script that built the ungated tree and each gate's tree apart and then hung each
gate on the ungated net whose clock came its branch's latency ahead was tried at the tree stage, on
the placement of 1.0. The ungated tree's levels came 35 to 50 ps apart (178, 228, 266 and 300 ps from
the clock pins at SS), while the gates' own trees took 70 to 138 ps, so most gates could only join the
first level, 90 to 190 um away, and the long wires loaded that level: the ungated registers came 50 ps
later. With a buffer at each join the latest fitting net was too early for one gate and none fitted
another, and the stage stopped. That way was dropped for the builder's, which takes each gate as a
sink with its tree's latency.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Attempt
     - Sustained (mW)
     - Idle ports (mW)
     - Tree cells
     - Sign-off
   * - 1: gates at the middle of their registers, one tree, builder's sizing
     - 7.608 (-18.6%)
     - 6.458 (-12.3%)
     - 413
     - clock 6.233 mW, all 100.20 mW: both goals missed, every other check passed
   * - 2: as 1, gates held at ICGx4
     - 8.225 (-12.0%)
     - 6.982 (-5.2%)
     - 400
     - not run
   * - 3: as 2, leaves allowed 60 ps of slew at SS, root back beside the mux (kept)
     - 6.830 (-26.9%)
     - 5.751 (-21.9%)
     - 385
     - clock 5.605 mW, all 99.52 mW: both goals met, SIGNOFF PASS

In attempt 1 the builder sized the gates up to ICGx5p33DC, ICGx6p67DC and ICGx8DC (0.24 mW in the
gates, four times 1.1's) and aimed its leaves at 37.5 ps of slew, so 246 BUFx8 leaves drove the
ungated registers (5.32 mW ungated). Holding the gates at ICGx4 (attempt 2) made the builder hang
them one level higher and rebuild the ungated tree at 5.79 mW. Sign-off allows 60 ps of clock slew at
TT, and the tree stage works at SS, where slews run about 1.6 times those at TT (the kit's own
ratio, which the register file views use), so the leaves were allowed 60 ps at SS, about 37 ps at TT.
The tree then needs 222 ungated buffers, 4.73 mW ungated, and the gates stay at ICGx4 (0.09 mW).

With the larger slew the builder left its root buffer 45.6 um from the mux output, where the mux
path's budget needs it within 10 um. The whole tree hangs below the root, so the stage moves it back
beside the mux, which changes no skew. The branch of ingress gate 7 came 14.5 ps after the ungated
registers at the tree stage. Taking its clock from the net one level higher made it later (25.8 ps),
from the longer wire to the higher driver, and the largest gate (ICGx8DC) left it 16.8 ps late. A
late branch of up to 20 ps, a quarter of the skew limit, is accepted at the tree stage, and the
extracted skew stays at 31.5 ps.

Result
------

.. list-table:: Release 1.1 and release 1.2 side by side
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.1
     - 1.2
     - Target
   * - Clock-tree power, sustained / idle ports / all idle (mW, TT)
     - 9.348 / 7.367 / 5.556
     - 6.830 / 5.751 / 4.761
     - -20% / -15%
   * - Sign-off ``clock_power_mw`` / ``power_mw``
     - 6.976 / 101.07
     - 5.605 / 99.52
     - 5.97 / 100.07
   * - Cells of the clk_core tree
     - 790
     - 385
     -
   * - Skew, SS / FF (ps)
     - 33.5 / 25.4
     - 31.5 / 27.5
     - at most 80
   * - Insertion from the mux output, SS / FF (ps)
     - 259.7 / 165.8
     - 194.8 / 133.1
     - at most 350
   * - Insertion from the clock pins, SS / FF (ps)
     - 337.7 / 214.1
     - 271.3 / 180.4
     - at most 420
   * - Gate enables, setup at SS / hold at FF, full (ps)
     - +118.9 / +166.5
     - +240.9 / +78.2
     - met
   * - Setup / hold, full, SS (ps)
     - +45.1 / +38.9
     - +49.0 / +38.3
     - met
   * - Setup / hold, full, TT / FF (ps)
     - +248.5 / +26.1, +310.1 / +17.6
     - +289.8 / +26.5, +342.5 / +17.1
     - met
   * - Setup / hold, reduced, SS (ps)
     - +330.0 / +38.9
     - +352.6 / +38.3
     - met
   * - Setup / hold, reduced, TT / FF (ps)
     - +438.4 / +26.1, +490.1 / +17.6
     - +446.5 / +26.5, +499.1 / +17.1
     - met
   * - Setup / hold, shift, SS (ps)
     - +717.2 / +38.9
     - +577.4 / +38.3
     - met
   * - Setup / hold, shift, TT / FF (ps)
     - +814.3 / +26.1, +868.5 / +17.6
     - +677.8 / +26.5, +729.7 / +17.1
     - met
   * - Port registers to their mean clock arrival, SS (ps)
     - 12.6
     - 13.3
     - at most 50
   * - Clock slew at the registers, TT (ps)
     - 31.5
     - 45.8
     - at most 60
   * - Cell area (um2), wire length (um)
     - 12,230, 545,852
     - 12,095, 541,981
     -
   * - Router violations, DRC (sign-off's draw)
     - 0, pass
     - 0, pass
     - 0, pass

Skew and insertion come from ``make eco-clock-tree`` in the release run of 1.1 and ``make
r12-clock-tree`` in the release run of 1.2, the gate enables from ``make gate-timing`` on the working
build of commit 04d052c (both layouts as released), and the rest from the sign-off of each release
run.

The gates now sit two and three buffers below the mux output, each at the middle of its registers, and
see their clock 54 to 92 ps before their registers at SS, so the enables gain setup time and lose hold
time, both with room. Sign-off's worst setup path in 1.2 runs from an ingress port's first buffer
register, behind its gate, into the head register of the port's FIFO, which is ungated (+49.0 ps, full,
SS): the gated branch of that port comes a little after the ungated registers beside it. The worst
register file read, from bank 4 into an egress data register, has +53.6 ps in the flow's extracted
report (``make r12-bank-timing``), against +42.8 ps in 1.1 (``make bank-timing`` on the 1.1 layout),
both on the working build of commit 04d052c.
Its bank clock pin lands 59.3 ps after the capture register's clock, with the late and early derates,
against 55.1 ps in 1.1: the register file leaves hang on the ungated tree, and the egress register is
on a gated branch, which the builder brought in a little earlier.

Rate switch on the 1.2 netlist
------------------------------

``make r12-rate-switch-netlist`` runs the rate-switch test on the final netlist of 1.2 at zero delay,
here in the release run of commit e03eec4, with the same outcome as before it on the working build:
two load runs of 21 switches from an unknown start (clk_slow offsets 0 and 500 ps), the same two from a
seeded random start, and the seven direct runs. The unknown-start and direct runs pass, with switches of
at most 5.44 slow-clock cycles, no clk_core phase under 500 ps, no cell lost, duplicated or reordered,
no credit pulse after ``drained`` in a sequence, and drains of up to 78 cycles (438 in the two chain
runs). Both random-start runs fail one check of the testbench, ``no_credit_while_drained``, while every
rate-switch check of theirs passes::

   MISS no_credit_while_drained at 21000 ps, cycle 21: credit pulse 00011010 0 cycles after drained was seen, with hold set and no beat, limit or RESYNC since
   MISS no_credit_while_drained at 37000 ps, cycle 37: credit pulse 11111111 16 cycles after drained was seen, with hold set and no beat, limit or RESYNC since
   CHECK no_credit_while_drained FAIL (42 checked, 20 failed)

The power-on reset ends at cycle 20. After power-on clk_core starts only once the mux has enabled its
fast side, and until then the credit and valid outputs are undefined (Sheki-SE integration notes,
section Power-on, step 2), so in the first cycles after the release the drained register and the
credit outputs still hold their power-up values, which the random start sets. The testbench judges
outputs only from 14 cycles after the release, but its drained-silence check starts at the first cycle
in which the drained register reads 1, so a random power-up value of 1 opens a period that lasts
until the first beat. That period then also counts the 16 credits that each input returns when the
element starts (cycle 37), which are due. The unknown start
leaves the register unknown there, which opens no period. The 1.1 netlist passed the same runs because
its power-up values differ. The six misses printed lie in cycles 21 to 38; the other failures were not
printed, and the run's own records were not read further. The RTL is that of 1.1, the testbench is
locked, and the miss stands in ``signoff/pending``. Release 1.2.1 mends the check and clears the row
(Release 1.2.1: the drained-silence check judges only defined outputs).

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran on a clean clone of commit e03eec4, with the lock
copied beside it, from 20:45 on 2026-12-21, in 55 minutes: 24 steps passed and one failed, the rate
switch on the 1.2 netlist (section Rate switch on the 1.2 netlist). The sign-off of
``signoff/sheki_se_r12.toml`` with the release bars took 1,677 s::

   PASS  frozen       4 of 4 items passed, 188 s
   PASS  power        6 of 6 items passed, 739 s
   PASS  clocks       24 of 24 items passed, 1656 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sheki_se_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults

(excerpt). The record check compared the run with ``runs/signoff.csv``, which the ``--record`` run of
the same layout on the working build, with the files of commit 80cff02, wrote and commit e03eec4
holds. The frozen check found no change of
ports, pins, pin order or outline against the final DEF of 1.1; ``make r12-lef`` found the LEF of 1.2
equal to that of 1.1 in all 1,187 pins. The goals read ``clock_power_mw`` 5.6049 (at most 5.97) and
``power_mw`` 99.524 (at most 100.07).

The clone rebuilt the layouts of 1.0 and 1.1 with DEF, netlist and SPEF equal byte for byte to those of
the release run of 1.1 (its clean clone of commit 2b15292), so the first-branch script and its stage
inputs are unchanged. Its 1.2 layout has the DEF, netlist and SPEF of the working build byte for byte,
and a GDS equal to it shape for shape (KLayout's layout comparison), so the runs of this record on the
working build judge the released layout.

CI passed with an empty home folder on clean clones of commit 90017b9, in 604 s, and of the release
commit e03eec4 after the release run, in 512 s (8 passed, 0 failed each). It places the patched design
of 1.2 with two threads, and runs its early sign-off and the equivalence of its placed netlist with the
patched RTL. A first try on commit 04d052c failed two steps that made the patched copy at the same
time, which commit dffb414 mended. After the records landed, CI passed on a clean clone of commit
7b83679 in 481 s.

After the release
-----------------

Commit 50599c7 moved what the two clock tree stages shared into ``flow/clock_tree_common.tcl``. On the
working build the clock tree stages of 1.0 and 1.2 ran again and wrote the same DEF and netlist byte
for byte, so no later stage ran, and both layouts stayed those of the release run. The view and LEF
checks and their cases, and ``make gate-timing``, passed again with the same figures.

DRC draws
---------

The deck runs on 51 of the die's 252 windows of about 10 um a draw. Every window of the 1.2 layout holds
routing: 240 hold standard cells, and the other 12, over the banks, hold only wires on M5 to M7. Seeds 1
to 45 were each started with ``signoff run signoff/sheki_se_r12.toml --only drc --seed N -j 1`` on the
working build, whose 1.2 GDS equals the release run's shape for shape, and stopped once they had
written their 51 clips; ``scripts/drc_window_cover.py`` placed the clips on the window grid. Sixteen
seeds, picked one after another for the most windows not yet drawn, then ran in full with 3 jobs each,
two or three at a time, on 2026-12-21::

   $PYTHON_EXE scripts/drc_window_cover.py 178.47 138.78 <release run> <seeds 6 13 1 2 14 16 22 8 21 5 29 9 23 24 25 33>
   ...
   drawn: 238 of 252 windows
   not drawn: 6,10 8,4 8,5 8,6 8,8 8,9 8,10 9,3 9,4 9,5 9,8 9,9 9,10 11,9

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Stock-rule markers (rules)
     - Windows new to the draws above it
   * - release run
     - pass
     - 63,386 (14)
     - 51
   * - seeds 6, 13, 1, 2
     - pass each
     - 64,050 to 64,818 (13 to 15)
     - 44, 36, 24, 17
   * - seeds 14, 16, 22, 8
     - pass each
     - 63,575 to 65,630 (14 to 16)
     - 14, 11, 13, 11
   * - seeds 21, 5, 29, 9
     - pass each
     - 63,887 to 64,761 (13 to 15)
     - 4, 4, 3, 2
   * - seeds 23, 24, 25, 33
     - pass each
     - 63,142 to 64,682 (13 to 17)
     - 1 each

No draw found a violation outside the rules that stock blocks break too. Together the 17 draws reached
238 of the 252 windows and passed in each. No draw of the 45 seeds screened reached the other 14: 11 of
them lie over the banks and hold only wires on M5 to M7, and three lie mostly over a bank or over the
gap between the bank rows, with few logic cells (18 in window 6,10, one in 8,6 and 52 in 11,9). They
were not checked.



Not checked
-----------

- The clock-tree power figures are estimates at TT on the flow's own extraction, with the enables'
  duties from the RTL runs; sign-off's figures use its own extraction and the activity of its netlist
  simulation.
- Attempt 2 was not signed off, and attempts 2 and 3 first ran in scratch copies of the project with 7
  threads; attempt 3 rebuilt with the committed files and 8 threads on the working build gave the same
  final DEF byte for byte.
- Ingress gate 7's branch came 14.5 ps after the ungated registers at the tree stage, inside the 20 ps
  that the stage allows; the extracted skew (31.5 ps) and the port register spread (13.3 ps) include it.
- The gate enable and register file paths above are the flow's extracted reports (``make gate-timing``,
  ``make r12-bank-timing``), not sign-off's, which passed every path.
- Of the 20 failures of ``no_credit_while_drained`` in each random-start run on the 1.2 netlist, only
  the six printed were read.
- The netlist simulations run at zero delay.
