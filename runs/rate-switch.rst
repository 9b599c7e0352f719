Rate switch at the clock mux output
===================================

The rate-switch test was run on the RTL of the working tree at 11:39 and on the global route netlist,
``build/global_route/sheki_se.v`` written at 11:13 (SHA-256 20131475f09b), since the final netlist does not exist
yet. That netlist was synthesized before the 11:39 change to the drain state of the APB bridge. The targets read
``RATE_SWITCH_NETLIST``, which defaults to ``build/final/sheki_se.v``::

   make rate-switch rate-switch-case
   make rate-switch-netlist RATE_SWITCH_NETLIST=build/global_route/sheki_se.v

``tb/rate_switch_top.sv`` instantiates the testbench and runs its ``rateswitch`` run with ``clk_fast`` at 1.0 ns,
``clk_slow`` at 1.333 ns (667 ps high, 666 ps low) and the seed of ``make bench``. That run makes 20 switches under
uniform traffic on all eight inputs (20% multicast, 25% high priority, gaps of 0 to 2 cycles), one switch after a
burst of frees, and 24 switch commands while a neighbor returns credits, of which 15 are taken, so the mux makes
36 switches. The testbench follows the fabric sequence except the extra wait of 100 cycles in step 2. It sends
the command at the first read of ``drained`` and checks that no credit pulse follows, which is the harder case.

The netlist ran without timing (zero delay, no SDF) with the kit's RVT cell models, copies of them renamed for LVT
and SLVT, and the register file model of ``macros/``. On two threads the RTL run takes about 2 s and each netlist
run about 10 s, compile included.

Measurement
-----------

The monitor watches the output Y of the test mux cell ``u_clock_mux.u_test_mux.u_select`` (the AO22 that drives
clk_core), the GCLK outputs of the two source gates, the rate select flop and the active-rate synchronizer. In the
netlist the same cells and flops are reached under their escaped instance names.

Phase
   The time between two successive changes of the mux output between known levels, high and low alike, over the
   whole run from the first edge after power-on. Every edge is written to ``build/rate_switch/*_edges.txt``. An
   unknown level after the first known one fails the run.

Switch start
   The clk_core rising edge at which the rate select flop takes a new rate.

First new edge
   The first rising edge of the mux output with the new source's gate output high.

Completion
   The clk_core rising edge at which the active-rate synchronizer output equals the latched rate, which is where
   ``switch_pending`` clears. The interface defines ``switch_pending`` as 1 until the mux reports the new source
   active, the fabric sequence (step 4) waits for it, and the switch budget of the plan (section Clock mux)
   counts the two clk_core cycles that it takes. The first new edge and the completion must both come within 16
   slow-clock cycles of 1333.3 ps.

Each rising edge must also have exactly one gate output high, outside a switch the gate of the active rate, and
no edge of the old source may follow the first edge of the new one. The monitor keeps its own scoreboard at the
pins, independent of the testbench's model: cells are read as the element takes them at the mux output's rising
edge and as it sends them at the falling edge. A copy is lost if it never leaves on an output owed it,
duplicated if it leaves twice, and reordered if it leaves behind a later cell of the same input and priority on
that output.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Netlist, random start
     - Limit
   * - switches at the mux
     - 36
     - 36
     - at least 20
   * - worst completion
     - 5.45 slow cycles (7.3 ns)
     - 5.45
     - 16
   * - worst first new edge
     - 4.45 slow cycles
     - 4.45
     - 16
   * - shortest phase, high and low
     - 500 ps, 500 ps
     - 500 ps, 500 ps
     - 500 ps
   * - shortest phase inside a switch
     - 500 ps
     - 500 ps
     - 500 ps
   * - phases measured
     - 50,273
     - 50,273
     -
   * - longest clock stop (last old to first new rising edge)
     - 3,931 ps
     - 3,931 ps
     -
   * - cells in, copies checked
     - 3,458, 5,201
     - 3,458, 5,201
     -
   * - lost, duplicated, reordered
     - 0, 0, 0
     - 0, 0, 0
     - 0
   * - misrouted, corrupted
     - 0, 0
     - 0, 0
     - 0
   * - testbench
     - pass
     - pass
     -

The edge logs of the RTL and of the netlist are identical, as zero delay makes them. To reduced rate the old clock
gives two more rising edges after the start (2,000 ps) and the first new edge comes 3.59 to 4.45 slow cycles
after it. To full rate the figures are 2,666 ps and 3.54 to 4.21 slow cycles. Completion follows one cycle of the
new clock later, at its second edge. The 20 switches under load fall within the same ranges as the rest::

   mux switch 7 to reduced: latched at 3757500 ps, last old edge +2000 ps, first new edge +5930 ps (4.45 slow cycles), pending cleared +7263 ps (5.45 slow cycles)
   FIGURE worst_switch_slow_cycles 5.45
   FIGURE shortest_phase_ps 500
   rate switch netlist global_route start random: pass

The testbench's own figures agree: its scoreboard passed on 5,270 checks, every output change fell on a rising
edge of the active source, and its switch error probe bounds ``switch_pending`` at 9.0 slow cycles. Its APB
figure (60 ns from the end of the command to the new rate read back) is set by the polling of ``STATUS`` and is
not the switch time.

Netlist from X
--------------

From X the netlist run fails, and ``make rate-switch-netlist`` fails with it, because the target runs both
starts. The mux output turns unknown 60.5 ns into the run and stays so, and the monitor ends the run 1 us later::

   rate switch netlist global_route start x: FAIL (exit 1, build/rate_switch/netlist_global_route_x.log)
   ERROR: tb/rate_switch_top.sv:123: clock_known: clk_core is x at 60500 ps

The unknown starts in the APB bridge, as the netlist simulation record (section Four-state run) describes. The
acknowledge synchronizer has no reset, so the drain state reads it unknown at 41.7 ns, and ``apb_state``,
``request`` (51.7 ns) and the core's command strobe ``cmd_switch`` (56.5 ns) follow. The strobe feeds the rate
select flop of the clock mux (57.5 ns) and from there the fast request synchronizer (59.5 ns), the fast gate and
clk_core. The RTL hides this, because its if statement takes an unknown condition as false. The RTL of commit
a6edc74 no longer reads the synchronizer in the drain state while the core is in reset; section Final netlist
below gives the run on that RTL. The random start sets every kit flop and latch to a
seeded value (seed 1), as silicon would, and passes. Seeds 2 and 3 gave the same edge log and figures.

Bad inputs
----------

``make rate-switch-case`` runs the RTL three times with a damaged copy of what the monitor sees. Each must end
with a failure of exactly the checks that ``tests/cases/rate_switch_*.expected`` lists while the testbench
passes, and each did.

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Checks failed
   * - ``short_phase``
     - a 100 ps low runt 200 ps into the first pulse of the new source at switch 3
     - ``clock_phase`` (high 200 ps, low 100 ps, high 367 ps)
   * - ``slow_switch``
     - both gate outputs hidden for 20 slow cycles after every command and the active rate reported as late
     - ``switch_first_edge``, ``switch_complete`` (worst 21.85 and 25.44 slow cycles)
   * - ``bad_cells``
     - copy 1,000 dropped, copy 2,000 seen twice, copy 3,000 held behind the next cell of its flow
     - ``lost``, ``duplicated``, ``reordered``

Not checked
-----------

- Timing. The runs are zero-delay, so every phase is a half period of a source as the gates pass it whole. The
  delays of the gates, the OR cell and the test mux, the clock gate latch timing and any runt that close edges of
  the two gated clocks could make at the OR cell are not simulated, and no SDF of the routed parasitics was
  annotated.
- The runs above used the RTL before the APB drain change; section Final netlist covers the frozen RTL.
- The register file is the behavioral model in ``macros/``, not a model of the macro's own circuits.
- One testbench seed and one phase of ``clk_slow`` against ``clk_fast``. The clocks are not commensurate, so the
  36 switches latch at different relative phases, but the phase is not swept.
- The port scoreboard takes every whole cell with a good header as owed. It does not model credit violations or
  cells cut short, which the run does not send, and it assumes that ``CONTROL`` changes only while no cell is in
  flight.

Final netlist
-------------

After the APB drain change (commit a6edc74) the start from X no longer reaches the clock mux. ``make signoff``
on a clean clone of commit 6b0a31c ran the test on the RTL and on the final routed netlist, from X and from a
seeded random start, and the three bad cases:

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Final netlist, from X and random
   * - Switches at the mux
     - 36
     - 36
   * - Worst switch, to ``switch_pending`` clear
     - 5.45 slow cycles
     - 5.45 slow cycles
   * - Worst switch, to the first edge of the new source
     - 4.45 slow cycles
     - 4.45 slow cycles
   * - Shortest clk_core phase, high and low
     - 500 ps
     - 500 ps
   * - Copies checked; lost, duplicated, reordered
     - 5,201; 0, 0, 0
     - 5,201; 0, 0, 0

The netlist runs are zero-delay, as before. The bad cases (a runt phase, a slow switch, a damaged cell stream)
each failed on exactly the checks that they name.
