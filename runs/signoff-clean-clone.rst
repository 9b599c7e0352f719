Whole sign-off on a clean clone
===============================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 6b0a31c, with a copy of the
locked limits beside it and ``build/`` linked to an empty cache folder. It rebuilt the design from
the RTL to GDS and the hand-off views in 356 s on 8 threads, with the same extracted figures as the
working layout of the grid change (``power-grid-feed.rst``), ran the sign-off command in 2,948 s, and
then the project's own checks and their failing cases.

::

   PASS  slack        69 of 69 items passed, 594 s
   PASS  drc          3 of 3 items passed, 1165 s
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
           note: 64329 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1414 s
   PASS  clocks       24 of 24 items passed, 2918 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=74277 die_area_um2=24768 core_area_um2=23416 cell_area_um2=12052
     wire_length_um=5.4027e+05 power_mw=100.02 period_ns=1 setup_slack_ns=0.040949 hold_slack_ns=0.015895
     timed_endpoints=92513 exceptions=14 excepted_endpoints=434 max_delays_ns=1
   SIGNOFF PASS sheki_se: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Against the first whole run (``signoff-first-full-pass.rst``)
   :header-rows: 1

   * - Figure
     - First run, commit 432efc2
     - This run, commit 6b0a31c
   * - Setup, worst (full, SS)
     - +47.1 ps
     - +40.9 ps
   * - Hold, worst (FF)
     - +16.3 ps
     - +15.9 ps
   * - Static IR drop, VDD and VSS
     - 11.0% and 7.0% (one feed point per pin)
     - 0.87% and 1.01% (pins fed along their length)
   * - Wire length
     - 538,380 um
     - 540,269 um
   * - Power, workload at TT
     - 99.9 mW
     - 100.0 mW

The worst setup path is the same in both runs, from the first alignment stage of ingress port 2
into its descriptor FIFO's discard flag. The project's own checks of this run are listed in the
README with their figures. Not judged by either run: antennas, since the kit has no antenna rules;
the DRC windows that the deck did not draw; the SRAMs' internal layout and drop, since the register
file has no drawn view.
