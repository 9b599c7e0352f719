Runs
====

Each row is one run of the flow or of the sign-off command on the design named by its RTL state (the time of
the working tree it read) or its commit. Slack is at the slow corner with 5% derates and the specification's
uncertainty. Before the clock tree the clocks are ideal and wires are estimated, so hold is not judged and
there is no overflow or DRC figure yet. Area is the standard-cell area after the stage, macros excluded, except in the
rows of ``make signoff``, which give sign-off's ``cell_area_um2`` figure of that layout. Their slack is sign-off's, over
every mode and corner; the other rows give the flow's own extracted reports. Overflow is the global router's count
of overflowing edges. DRC is the detailed router's violation count after its last pass, and in the rows of ``make
signoff`` also the sign-off deck's markers, of which only those in rules that stock blocks break too were found.

.. list-table::
   :header-rows: 1
   :widths: 9 13 13 11 10 10 9 8 9 8

   * - Run
     - Design
     - Stage reached
     - Full WNS (ps)
     - Full TNS (ns)
     - Reduced WNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 05:46
     - RTL 05:43, QUEUE_DEPTH 16
     - detailed placement
     - -45.1
     - -28.6
     - +146
     - not judged
     - n/a
     - n/a
     - not recorded
   * - 06:18
     - RTL 06:18
     - detailed placement
     - +59.4
     - 0
     - +186
     - not judged
     - n/a
     - n/a
     - not recorded
   * - 06:20
     - RTL 06:18
     - detailed placement
     - +94.3
     - 0
     - +270
     - not judged
     - n/a
     - n/a
     - not recorded
   * - 06:38
     - RTL 06:36
     - detailed placement
     - +77.4
     - 0
     - +327
     - not judged
     - n/a
     - n/a
     - not recorded
   * - 06:40
     - RTL 06:36
     - global route trial
     - not recorded
     - not recorded
     - not recorded
     - not judged
     - 0
     - n/a
     - not recorded
   * - 06:50
     - RTL 06:48
     - detailed placement
     - +71.6
     - 0
     - +278
     - not judged
     - n/a
     - n/a
     - not recorded
   * - 07:07
     - RTL 06:58
     - detailed placement
     - +93.9
     - 0
     - +260
     - not judged
     - n/a
     - n/a
     - not recorded
   * - 07:13
     - RTL 07:10, QUEUE_DEPTH 32
     - detailed placement
     - +77.7
     - 0
     - +273
     - not judged
     - n/a
     - n/a
     - not recorded
   * - 08:39
     - RTL 08:35 (sign-off, layout=place)
     - placement checks
     - not recorded
     - not recorded
     - not recorded
     - not judged
     - n/a
     - n/a
     - 11,679
   * - placement
     - commit 73eacf2, clean clone
     - detailed placement
     - +79.2
     - 0
     - +245.2
     - not judged
     - n/a
     - n/a
     - 11,679
   * - global route
     - commit 7b38ee2, clean clone
     - global route
     - +25.4
     - 0
     - +233.5
     - +17.2 ps at FF
     - 6 edges
     - n/a
     - not recorded
   * - 11:22
     - commit 7cb8178, row gap 10.8 um
     - global route
     - +43.0
     - 0
     - +310.2
     - +19.9 ps at FF
     - 1 edge
     - n/a
     - not recorded
   * - 11:27
     - same, pins on M5 tracks
     - detailed route
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 1,426 (router)
     - not recorded
   * - 11:36
     - same, bank straps centred
     - detailed route
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 1,478 (router)
     - not recorded
   * - 11:44
     - commit a6edc74 RTL, unflipped banks 16 nm east
     - final (extracted)
     - +40.1
     - 0
     - +286.8
     - +17.1 ps at FF
     - 1 edge
     - 0 (router)
     - 14,412
   * - 12:44
     - commit 432efc2, bank straps centred, M5 at 2.7 um
     - final (extracted)
     - +50.3
     - 0
     - +285.7
     - +17.7 ps at FF
     - not recorded
     - 0 (router)
     - not recorded
   * - 13:11
     - M7 and M8 at 5.4 um
     - final (extracted)
     - +30.2
     - 0
     - +292.7
     - +16.1 ps at FF
     - not recorded
     - 0 (router)
     - 12,052
   * - make signoff
     - commit 6b0a31c, clean clone
     - whole sign-off, SIGNOFF PASS
     - +40.9
     - 0
     - +364.3
     - +15.9 ps at FF
     - not recorded
     - 0 (router); sign-off deck: 64,329 markers in stock rules only
     - 12,052
   * - 16:45
     - commit 1f3e2ee, register file views at SS and FF, ECO stage
     - final (extracted, after the ECO)
     - +43.75
     - 0
     - +278.8
     - +18.2 ps at FF
     - not recorded
     - 0 (router)
     - 14,413
   * - 17:05
     - same layout, sign-off slack, sdc, electrical and constrained alone
     - sign-off, four checks passed
     - +49.9
     - 0
     - not read
     - +18.1 ps
     - n/a
     - n/a
     - not recorded
   * - 19:20
     - port clock gates on the root net (clock scripts of the working tree that became commit 5460fc4), from the placement of 1f3e2ee
     - final (extracted, after the ECO)
     - +49.84
     - 0
     - +249.4
     - +18.0 ps at FF
     - not recorded
     - 0 (router)
     - not recorded
   * - make signoff
     - commit 549d20e, clean clone
     - whole sign-off, SIGNOFF PASS
     - +47.3
     - 0
     - +314.4
     - +16.6 ps at FF
     - not recorded
     - 0 (router); sign-off deck: 65,265 markers in stock rules only
     - 12,183
   * - 23:20
     - RTL of commit a3d3301 (owed-slot fix), working tree
     - final (extracted, after the ECO)
     - +43.71
     - 0
     - +188.3
     - +18.1 ps at FF
     - not recorded
     - 0 (router)
     - not recorded
   * - make signoff
     - commit a3d3301, clean clone, ``--release``
     - whole sign-off, SIGNOFF PASS with the release bars
     - +46.0
     - 0
     - +330.8
     - +17.6 ps at FF
     - not recorded
     - 0 (router); sign-off deck: 62,648 markers in stock rules only
     - 12,213
   * - 07:35
     - release 1.1: the patches of ``eco/`` on the 1.0 layout of commit a3d3301 (working tree of commit
       6038bb7)
     - functional ECO (extracted, after its repair)
     - +42.76
     - 0
     - +186.8
     - +18.05 ps at FF
     - n/a (incremental route)
     - 0 (router)
     - 12,218.9
   * - signoff-run-eco
     - release 1.1, ECO layout of commit 1b8da3d, working build, ``--record``
     - whole sign-off of ``signoff/sheki_se_eco1.toml``, SIGNOFF PASS
     - +45.1
     - 0
     - +330.0
     - +17.6 ps at FF
     - not recorded
     - 0 (router); sign-off deck: 62,723 markers in stock rules only
     - 12,230
   * - signoff-run-eco
     - release 1.1, the same build with the files of commit 95494da, ``--release``
     - whole sign-off of ``signoff/sheki_se_eco1.toml``, SIGNOFF PASS with the release bars
     - +45.1
     - 0
     - +330.0
     - +17.6 ps at FF
     - not recorded
     - 0 (router); sign-off deck: 62,723 markers in stock rules only
     - 12,230
   * - make signoff (release run)
     - release 1.0 layout, clean clone of commit 2b15292, ``--release``
     - whole sign-off of ``signoff/sheki_se.toml``, SIGNOFF PASS with the release bars
     - +46.0
     - 0
     - +330.8
     - +17.6 ps at FF
     - not recorded
     - 0 (router); sign-off deck: 62,648 markers in stock rules only
     - 12,213
   * - make signoff (release run)
     - release 1.1, ECO layout of the same clone, ``--release``
     - whole sign-off of ``signoff/sheki_se_eco1.toml``, SIGNOFF PASS with the release bars
     - +45.1
     - 0
     - +330.0
     - +17.6 ps at FF
     - not recorded
     - 0 (router); sign-off deck: 62,723 markers in stock rules only
     - 12,230

   * - 1.2 attempt 1 (19:08)
     - release 1.2, patched RTL, gates at their registers, builder's gate sizes, commit b30c06f
     - final, with ``make signoff-run-r12`` (``--record``)
     - +42.0
     - 0
     - not recorded
     - +17.5 ps at FF
     - 0
     - 0 (router); sign-off deck: stock rules only; goals missed (clock power 6.23 mW, power 100.20 mW)
     - 12,064
   * - 1.2 attempt 2 (19:36)
     - as attempt 1, gates held at ICGx4, scratch copy of the files of b30c06f with that change
     - final
     - +37.8 (flow)
     - 0
     - +288.4 (flow)
     - +17.8 ps at FF (flow)
     - not recorded
     - not recorded
     - not recorded
   * - 1.2 attempt 3 (19:59)
     - as attempt 2, leaves at 60 ps of slew, root beside the mux, commit 80cff02
     - final, with ``make signoff-run-r12`` (``--record``)
     - +49.0
     - 0
     - +352.6
     - +17.1 ps at FF
     - 0
     - 0 (router); sign-off deck: 63,386 markers in stock rules only; SIGNOFF PASS
     - 12,095
   * - make signoff (release run)
     - release 1.2, clean clone of commit e03eec4, ``--release``
     - whole sign-off of ``signoff/sheki_se_r12.toml``, SIGNOFF PASS with the release bars; 24 of 25 steps
     - +49.0
     - 0
     - +352.6
     - +17.1 ps at FF
     - 0
     - 0 (router); sign-off deck: 63,386 markers in stock rules only
     - 12,095

   * - make signoff (release run)
     - release 1.2.1, clean clone of commit 12858f1, ``--release``
     - whole sign-off of ``signoff/sheki_se_r12.toml``, SIGNOFF PASS with the release bars; 27 of 27 steps
     - +49.0
     - 0
     - +352.6
     - +17.1 ps at FF
     - 0
     - 0 (router); sign-off deck: 63,386 markers in stock rules only
     - 12,095
   * - 1.3 attempt 1 (22:34)
     - working tree with the release 1.3 RTL, committed later as f26b63d, and the flow of 1.2
     - clock tree stage, stopped: egress gates' registers over 50 um wide
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - 1.3 attempt 2 (22:39)
     - as attempt 1, with the gate reach rule committed later in 92afecc
     - final
     - +38.2 (flow)
     - 0
     - +262.9 (flow)
     - +17.8 ps at FF (flow)
     - 0
     - 0 (router)
     - not recorded
   * - make signoff (working)
     - the layout of attempt 2, working build, started at commit 70b681e (d20d1fe and 98a6db5, which only add
       a make include, landed during it), ``--record``
     - whole sign-off of ``signoff/sheki_se_r13.toml``, SIGNOFF FAIL on the design check alone (16 bench
       runs, 12 allowed); 23 of 27 steps
     - +44.2
     - 0
     - +357.6
     - +17.3 ps at FF
     - 0
     - 0 (router); sign-off deck: 63,311 markers in stock rules only
     - 12,070
   * - make signoff (release run)
     - release 1.3, clean clone of commit 9492fac, ``--release``
     - whole sign-off of ``signoff/sheki_se_r13.toml``, SIGNOFF PASS with the release bars; 27 of 27 steps
     - +44.2
     - 0
     - +357.6
     - +17.3 ps at FF
     - 0
     - 0 (router); sign-off deck: 63,311 markers in stock rules only
     - 12,070

Records of the runs that decided something:

- ``synthesis-queue-depth.rst``: the size at queue depths 32 and 16, and the choice of 16
- ``placement-staging-loop.rst``: the first placements and the staging loop
- ``power-grid-drop.rst``: the static drop estimate that set the M7 and M8 pitches
- ``protocol-models.rst``: the Murphi runs and the two rules they changed
- ``mutants-first-draw.rst``: the first mutant draw and the checks that answered it
- ``trial-placement.rst``: the placement and sign-off runs at the end of the trial netlist
- ``clock-tree-global-route.rst``: the clock tree and global route stages
- ``detailed-route-pin-columns.rst``: the row gap and the bank pin columns, up to the first clean route
- ``rate-switch.rst``: the rate-switch test at the clock mux output on the RTL and on netlists
- ``netlist-simulations.rst``: the scan shift and four-state simulations, and the unknown APB state after power-on
- ``power-grid-feed.rst``: the supply feed and the grid above the banks, from 11% of IR drop to 1%
- ``signoff-first-full-pass.rst``: the first whole sign-off run and its IR failure
- ``signoff-clean-clone.rst``: ``make signoff`` on a clean clone, SIGNOFF PASS
- ``register-file-views.rst``: the register file views at SS and FF and the bank paths before and after
- ``eco-stage.rst``: the ECO stage on the extracted layout and its first run
- ``power-grid-coarse-feed.rst``: the static drop with one feed point per rail every 50 um, and the M9 grid that holds it
- ``mutants-survivors.rst``: the seven survivors of the second draw, the checks that answer them, and the owed-slot fault
- ``handoff-views.rst``: the hand-off views held to the final netlist and DEF
- ``clock-gates-first-branch.rst``: the port clock gates on the clock root's net, three attempts, and clock-tree power
- ``signoff-release.rst``: ``make signoff`` and the release run on a clean clone of the closure
- ``release-1.0.rst``: ``make signoff`` with the release bars on a clean clone of commit a3d3301, CI and the DRC draws
- ``owed-slot-fix.rst``: the slot request during a cut and the staging of an owing cell, the two RTL faults and their trials
- ``release-1.1.rst``: the change of ``drained`` as a functional ECO on the 1.0 layout, its tests and proof, and its
  sign-off
- ``release-1.2.rst``: the port clock gates beside their registers, the clock-tree power baseline, three attempts,
  the sign-off of the 1.2 layout and its DRC draws
- ``release-1.2.1.rst``: the drained-silence check mended to judge only defined outputs, its cases, the power-on
  margin, and the release run of 1.2.1
- ``release-1.3.rst``: the three RTL faults of 1.2.1 and their tests, the rule of the reset pins and the trial
  mux set aside, the gate reach rule of the clock tree stage, and the release run of 1.3
- ``lone-free-slot.rst``: the slot allocator with one free slot, the bench at the pins that frees one slot at a
  time, and the fault of the free-slot flag that it fails on

``signoff.csv`` holds the main figures of the last whole run, written by the sign-off command itself
(``make signoff SIGNOFF_FLAGS=--record``); its record check compares later runs with it.
