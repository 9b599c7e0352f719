First whole sign-off run
========================

``make signoff-run`` (``signoff run signoff/sheki_se.toml``, version 1.6d) ran once on the final layout of
commit 432efc2 (RTL of commit a6edc74): the routed, filled database of ``make final`` and the GDS of
``make gds``, in modes ``full``, ``reduced`` and ``shift`` at the SS, TT and FF corners. It took 58
minutes, most of it in the three timing audits, each of which read every port on one core for about
45 minutes. The verdict was SIGNOFF FAIL: the static IR drop failed, every other check passed apart
from the pending rows that no longer had anything to hold, and the record was open because
``runs/signoff.csv`` held no run yet.

::

   PASS  bench        18 of 18 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 338 s
   PASS  crossings    11 of 11 items passed, 382 s
   PASS  coverage     3 of 3 items passed, 389 s
   PASS  rtl          6 of 6 items passed, 925 s
   PASS  gatesim      24 of 24 items passed, 1104 s
   PASS  mutants      2 of 2 items passed, 1393 s
   FAIL  ir           0 of 3 items passed, 1543 s
           fail drop/VDD: 11.045 % (at most 2), 77.3 mV at u_cell_buffer.g_bank[5].u_sram.u_macro (84.116, 47.184)
           fail drop/VSS: 7.0454 % (at most 2), 49.3 mV at u_cell_buffer.g_bank[1].u_sram.u_macro (84.116, 92.16)
           note: static, with ideal supplies: VDD at the 8 points of power.sources; VSS at the 8 points of power.sources
   figures: ... synth_cells=74277 die_area_um2=24768 core_area_um2=23416 cell_area_um2=12053
     wire_length_um=5.3838e+05 power_mw=99.938 period_ns=1 setup_slack_ns=0.047125 hold_slack_ns=0.016328
     timed_endpoints=92513 exceptions=14 excepted_endpoints=434 max_delays_ns=1

.. list-table:: Figures of the run
   :header-rows: 1

   * - Check
     - Figure
   * - Setup, worst over modes and corners
     - +47.1 ps (full, SS), ``g_ingress[2].u_port.beats[0][61]`` to the descriptor FIFO's ``head_discard``
   * - Setup, reduced rate and shift at SS
     - +370.4 ps and +566.8 ps
   * - Hold, worst over modes and corners
     - +16.3 ps (FF), a scan shift path inside the scheduler's queue
   * - Port register skew against the mean arrival, clk_core
     - 6.9 ps at SS (limit 50 ps at full rate), 1,084 port registers
   * - Clock slew, worst
     - 35.0 ps (limit 60 ps)
   * - Signal slew and capacitance, worst at SS
     - 257.5 ps (limit 320 ps), 10.0 fF (limit 23.0 fF)
   * - Routing and LVS
     - 0 opens of 84,981 signal nets, 0 shorts, 0 rule violations
   * - DRC
     - deck clean on 51 of 252 windows; 31,102 markers in 13 rules that stock blocks break too
   * - Power, workload at full rate, TT
     - 99.94 mW, 24 mW of it in the eight SRAMs
   * - Coverage
     - 100% of lines, 99.5% of branches
   * - Mutants caught
     - 27 of 30, and 16 of 20 in control logic
   * - Static IR drop
     - 11.0% on VDD and 7.0% on VSS (limit 2%), with the feed at one point in the middle of each M9 pin

The IR failure and its fix are in ``power-grid-feed.rst``. Not run in this pass: antennas (the kit has
no antenna rules), ``levels`` (one level) and ``faults`` (none listed). The DRC deck ran on a sample of
windows, as the command draws them.
