Rate switch at the clock mux output
===================================

The rate-switch test runs the element through 21 switches between full and reduced rate and measures
them at the output of the clock mux, on the RTL and on the final routed netlist. It was run with::

   make rate-switch rate-switch-case
   make rate-switch-netlist RATE_SWITCH_NETLIST=<final layout>/sheki_se.v

The netlist was the current final layout's (SHA-256 245879d54c58). The release run of commit a3d3301
repeated both sets on the changed RTL and on its own final netlist (SHA-256 9d522af16697). The figures
that it printed (switches, worst switch time, shortest phase, copies checked, lost, duplicated and
reordered) came out the same as below; the others were not read again. A later netlist is given by the same
variable, which defaults to ``build/final/sheki_se.v``. Each run takes one thread and three run at once
(``RATE_SWITCH_THREADS``). The RTL set took 19 s and the netlist set 26 s, compilation included.

Sequence
--------

``tb/rate_switch_top.sv`` drives the rate switch of the integration notes (section Rate switch) with the
testbench's sources, sinks and slot marker as the neighbors of the element. The testbench makes the
power-on, and the top then writes ``CONTROL``, every ``CREDIT_LIMIT`` and ``DOWNSTREAM_LIMIT`` (limit
16, routing mode, stage 2) and starts uniform traffic on all inputs (20% multicast, 25% high priority,
5% header errors, gaps of 0 to 2 cycles). Each switch then takes these steps:

1. ``CONTROL.hold`` is written, and the sources stop sending and the sinks stop returning credits.
2. ``STATUS`` is read until ``drained`` is 1, after the sources have finished their cells. The top then
   waits 100 clk_core cycles.
3. ``SWITCH`` is written with the other rate. A write that ends with PSLVERR goes back to step 2.
4. ``STATUS`` is read until ``active_rate`` is the new rate and ``switch_pending`` is 0. The sources,
   sinks and marker then move to the new rate.
5. The top waits for a slot marker at the new rate.
6. ``hold`` is cleared and the sources and sinks are released.

Twenty switches run under load, 150 to 250 cycles apart. Before every fourth one the sinks are stopped
for 120 cycles, so that a burst of frees is under way when hold is set. After the 11th, at the reduced
rate, one more switch is made with a discarded cell behind 15 others in the descriptor FIFO of input 7.
Its FIFO is held behind a full queue of output 0, and one credit of output 0, selected just before hold
lands, lets the 16 descriptors stage under hold.

The bench's own run stops at its first bus access after power-on, and the top makes every access of
the sequence through the bench's bus master. The bench starts clk_slow at a fixed time, so the top
forces its clock for the offsets below.

Runs
----

The offset is the time from the first rising edge of clk_fast to the first one of clk_slow. The two
periods (1,000 and 1,333 ps) move the phase between the sources by 1 ps every 4 ns, so each run of
about 21 us passes every phase five times. The offsets change the phase at which each command lands.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - Set
     - Testbench seeds
     - Offsets (ps)
     - Delays
   * - RTL, 16 runs
     - 1, 2, 3, 4
     - 0, 250, 500, 750
     - none (behavioral models)
   * - Final netlist, 4 runs
     - 1
     - 0, 500
     - none (no timing), from X and from a seeded random state

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - RTL
     - Final netlist
     - Limit
   * - Switches
     - 336 (21 a run)
     - 84 (21 a run)
     - 20 a run
   * - Worst switch, command to ``switch_pending`` clear
     - 5.50 slow cycles
     - 5.42 slow cycles
     - 16
   * - Worst switch, command to the first edge of the new source
     - 4.50 slow cycles
     - 4.42 slow cycles
     - 16
   * - Shortest clk_core phase, high and low, also inside switches
     - 500 ps
     - 500 ps
     - 500 ps
   * - Phases measured
     - 565,631
     - 141,630
     -
   * - Longest clock stop (last old to first new rising edge)
     - 3,999 ps
     - 3,891 ps
     -
   * - Copies checked
     - 81,103 (4,782 to 5,309 a run)
     - 20,594
     -
   * - Lost, duplicated, reordered
     - 0, 0, 0
     - 0, 0, 0
     - 0
   * - Misrouted, corrupted
     - 0, 0
     - 0, 0
     - 0
   * - Commands refused, credit pulses after the command
     - 0, 0
     - 0, 0
     - 0

Every run passed its testbench checks as well, among them the sequence, the bench's own scoreboard and
the counters (``SWITCH_ERRORS`` 0). The time is counted from the clk_core edge that latches the command.
To reduced rate the first new edge came 3.50 to 4.50 slow cycles after it and ``switch_pending`` cleared
one slow cycle later (6,000 to 7,332 ps). To full rate the figures were 3.51 to 4.25 and 4.26 to 5.00
slow cycles. The edge logs of the netlist runs equal those of the RTL runs with the same seed and offset,
as zero delay makes them::

   rate switch rtl_seed4_offset750: pass (switches 21 worst_switch_slow_cycles 5.50 shortest_phase_ps 500 lost 0 duplicated 0 reordered 0)
   rate switch netlist_final_x_seed1_offset500: pass (switches 21 worst_switch_slow_cycles 5.42 shortest_phase_ps 500 lost 0 duplicated 0 reordered 0)

Late credits
------------

A credit pulse after ``drained`` first rose in a sequence counts as late. The RTL runs saw 70, each at
most 54 clk_core cycles after ``drained`` rose. The latest came in the directed switch, 45 to 54 cycles
after ``drained`` and 111 to 123 cycles after the last beat on any input, since its chain of stagings
starts at the last select before hold lands and not at the last beat. No late pulse came after
``drained`` was read, because the hold write and one ``STATUS`` read over the bus already take longer
than the chain. A trial with the wait set to 0 (``+drain_wait_cycles=0``) passed all 16 RTL runs in the
same way, so this single-element test cannot show the wait to be needed.

Delays
------

None of the runs above carries a cell or wire delay. The RTL uses behavioral models of the kit cells,
and the netlist runs turn the kit models' specify blocks off. Every phase is therefore a half period of
a source as the gates pass it.

The simulator can annotate the final layout's delays. In a trial outside the targets, an SDF of the
final layout at the slow corner (mode ``full``, with its SPEF) matched all 82,715 cells of the netlist,
and one run (seed 1, offset 0, random start) took 7 minutes on three threads. At the mux output the
switches took at most 5.51 slow cycles and no phase inside a switch was shorter than the steady ones.
The steady phases were 506 to 510 ps high and 490 to 494 ps low at full rate, and 672 to 676 ps high
and 657 to 661 ps low at reduced rate, from unequal rise and fall delays of the gates. The monitor
found no copy lost, duplicated or reordered, but the testbench's own port checks failed, because the
testbench drives and samples the pins at the source edges as for zero delay. No delay-annotated run is
therefore part of the targets. The mux under delays is covered by sign-off instead, by the gating and
pulse-width slack of its timing check (``signoff help timing``, item slack).

Bad inputs
----------

``make rate-switch-case`` runs the RTL four times with a damaged copy of what the monitor sees (seed 1,
the bench's own clk_slow). Each must end with exit 1, the testbench passing, and exactly the checks of
``tests/cases/rate_switch_*.expected`` failing. Each did.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - Damage
     - Checks failed
   * - ``short_phase``
     - a 100 ps runt 200 ps into the first pulse of the new source at switch 3
     - ``clock_phase``
   * - ``slow_switch``
     - both gate outputs hidden for 20 slow cycles after every command, and the rate reported as late
     - ``switch_first_edge``, ``switch_complete``
   * - ``bad_cells``
     - copy 1,000 dropped, copy 2,000 seen twice, copy 3,000 held behind the next cell of its flow
     - ``lost``, ``duplicated``, ``reordered``
   * - ``late_credit``
     - a credit pulse on input 0 five cycles after the third switch command
     - ``credit_in_switch``

Not checked
-----------

- Delays, as above. The duty cycle seen in the trial is not judged by the tests.
- One element. The fabric's other elements, and with them a credit that reaches a neighbor whose clock
  has stopped, are not simulated, and the wait after ``drained`` is never what keeps a credit out.
- Credit limits below 16, distribution mode, cells cut short and credit violations. The monitor's
  scoreboard does not model the last two.
- The register file is the behavioral model in ``macros/``.

Release 1.1
-----------

Release 1.1 runs the same test from the patched testbench of ``eco/drained-bench.patch`` on the patched
RTL and on the final netlist of the ECO (``make eco-rate-switch``, ``make eco-rate-switch-netlist``, netlist
SHA-256 5f1b442583c4), with the patches of commit 6038bb7, to which the three chain runs below were
added after the release. Step 2 has no wait after ``drained``. Every credit pulse after ``drained`` rose in a
sequence, until hold clears, fails the check ``late_credit``, and the drain time of every hold, from the
later of hold and the last beat or egress credit pulse to the rise of ``drained``, fails ``drain_bound``
above 1,312 cycles. The bench's own check ``no_credit_while_drained`` also watches every drained period.
Seven direct runs follow the load runs, each from power-on with seed 1 and the bench's clk_slow:

- ``discard_behind``: the late-discard switch alone,
- ``full_queue``: inputs 5 and 7 wait behind the full queue of output 0 under hold, one as token holder,
  each with a discarded cell behind it, while a chain of 13 cells and a discarded one stages under hold,
- ``lone_reset``: the element as the downstream neighbor of a reset element, steps 1 to 8 of the lone
  reset with no extra wait, with ``credit_to_reset_element`` failing on a pulse toward that element between
  ``drained`` and ``RESYNC``,
- ``lone_reset_distribution``: the same in distribution mode, with a blocked head and a discarded cell
  behind it on the input from the reset element. The state needs every output at 16 cells, which is
  reached in routing mode before the element goes to distribution mode,
- ``drain_chain``: stagings under hold that each wait on the one before. Input 7 holds the token for the
  low queues of outputs 0 to 6, so a distribution-mode head on each of inputs 0 to 6 waits on output 1.
  A credit of output 7 selected in the last cycle before hold lets one head join output 7, the rest of
  its FIFO is discarded or staged, and its last cell, a high cell for outputs 1 to 6, lets the next head
  follow. 111 cells stage or are discarded under hold, the last 420 cycles after hold is set,
- ``drain_chain_reduced``: the same at the reduced rate, after a switch to it,
- ``token_chain``: multicast heads on inputs 0 to 6 wait on input 7's reservation, with discarded cells
  between them, and the token passes from head to head under hold.

``drain_chain`` depends on the cycle in which hold lands, so each chain run fails ``case_setup`` when an
input that should take part returns no credit under hold.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Patched RTL
     - ECO netlist
     - Limit
   * - Runs
     - 16 load runs, 7 direct
     - 4 load runs, 7 direct
     -
   * - Switches
     - 342
     - 90
     - 20 a load run
   * - Worst switch, command to ``switch_pending`` clear
     - 5.50 slow cycles
     - 5.44 slow cycles
     - 16
   * - Worst switch, command to the first edge of the new source
     - 4.50 slow cycles
     - 4.44 slow cycles
     - 16
   * - Shortest clk_core phase
     - 500 ps
     - 500 ps
     - 500 ps
   * - Drain time, worst of each run
     - 54 to 438 cycles
     - 54 to 438 cycles
     - 1,312
   * - Copies checked; lost, duplicated, reordered
     - 83,646; 0, 0, 0
     - 21,487; 0, 0, 0
     - 0
   * - Credit pulses after ``drained``
     - 0
     - 0
     - 0

The same patched test fails on the 1.0 RTL, which ``make eco-rate-switch-release`` requires. It ends with
exactly the listed checks failed in each run: ``late_credit`` and ``no_credit_while_drained`` in the load
run and in ``discard_behind`` and ``full_queue``, and ``credit_to_reset_element`` and
``no_credit_while_drained`` in both lone-reset runs, ``credit_in_switch``, ``late_credit`` and
``no_credit_while_drained`` in ``drain_chain``, and ``late_credit`` and ``no_credit_while_drained`` in
``token_chain``. In ``drain_chain`` the last credit pulse of the 1.0 RTL leaves 408 cycles after
``drained``, after the switch command. In ``drain_chain_reduced`` the pulses during the second switch are
lost to the upstream model, which ends with 14 credits of 16, ``SLOT_ERRORS`` reads 3, and the run also
fails ``R8_rate_switch_no_loss_duplicate_reorder`` and ``case_setup``. Over the 16 load runs (``make rate-switch`` in the
patched copy with the 1.0 RTL put back, at commit 95494da), the 1.0 RTL sent 82 late pulses, 46 to 55 cycles
after ``drained``, and in the direct runs they came 42 to 46 cycles after it. Three more damage cases join
``make rate-switch-case`` in the patched copy. ``slow_drain`` hides ``drained`` for 1,400 cycles at switch 5
and fails ``drain_bound``. ``drained_credit`` puts a stray pulse into the bench's view of the credits while
the element is drained and fails ``no_credit_while_drained``. ``lone_reset_feeder`` sends one cell on
another input after ``drained`` in the distribution-mode lone reset, as the sequence allowed before its
review, and fails ``credit_to_reset_element`` with a pulse 116 cycles after ``drained``.

The load runs drain within 77 cycles. The chain runs reach 438 cycles at both rates, 18 cycles after the
last of 111 stagings under hold, against the bound of 1,312. Two steps of the derivation in the
specification are not reached by any stimulus written so far. The runs keep 111 descriptors waiting,
the most that was found, since the full queue that keeps them waiting takes 16 slots of 128 and the
holder's head a 17th. A staging that waits on the one before follows it in 4 cycles at most in these runs, at
the next phase of its input, against the 10 cycles of the derivation, which allows for a token move
between them. ``drain_bound`` is therefore seen to fail only through ``slow_drain``, and the bound rests
on the derivation in the specification and on the proof of ``make eco-staging-still``.

The chain runs were written after release 1.1 and ran on the working build of its ECO (``make
eco-rate-switch``, ``make eco-rate-switch-netlist``, ``make eco-rate-switch-release``), with the RTL and
layout of the release unchanged. They also showed that the specification overstated how a blocked head
waits under hold: such a head is staged under hold when another staging changes the least occupied
output or the token moves, as ``drain_chain`` and ``token_chain`` do, and the queues and occupancy order
follow a staging one edge sooner than it said. The specification now says both. The bound is unchanged,
since both only shorten a chain.
