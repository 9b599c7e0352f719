======================
Sheki-SE design review
======================

The Sheki-SE plan was reviewed against the Sheki-SE requirements before design work, by working
concrete cases through it and recomputing its budgets. The fixes are in ``doc/plan.rst``. A second
review of the settled rules gave rows S1 to S6. A reading of the first full pass (constraints,
floorplan and clock scripts, run records and the routed picture) gave rows C1 to C9. The change of
release 1.1 to ``drained`` was reviewed before its RTL was written, against the requirements, the
specification and the proposed change alone, and gave rows E1 to E8. The change of release 1.2, the
port clock gates beside their registers, was reviewed in the same way before its scripts changed,
and gave rows G1 to G10; its runs are recorded in ``runs/release-1.2.rst``. Row T1 is the testbench
fault that the release run of 1.2 found, row T2 the power-on margin worked out for release 1.2.1
(``runs/release-1.2.1.rst``), and row T3 a case that no bench run reached
(``runs/lone-free-slot.rst``). Rows F1 to F4 are faults of the RTL of release 1.2.1 and the rule of
its reset pins, which release 1.3 mends (``runs/release-1.3.rst``). Tests are bench runs, named by
their ``+test`` argument, and rate-switch runs, named by their ``+direct`` argument. A row whose run
needs the clock tree, routing or IR analysis is covered from the first full pass of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Port 0 to output 0 with beat 0 captured one phase late took 19 cycles at the pins, because a
       register before the bank write put bank 0's write at edge 9.
     - high
     - No register between the alignment buffer and the write pins, descriptor staged at the write
       edge, combinational select into the read address, latency counted at the pins.
     - ``+test=latency``
   * - R2
     - After a hot-spot burst to output 0, one port kept five descriptors queued for as long as its
       input stayed loaded, and its cells took about 58 cycles.
     - high
     - A second staging phase four phases after each port's own, two queue writes per cycle, fair
       grant of freed queue entries.
     - ``+test=hotspot``
   * - R3
     - A later unicast to output 5 overtook an earlier multicast to outputs 3 to 5 of the same port
       that waited for a full queue 3.
     - medium
     - Only the FIFO head is staged, never before its bank 0 is written, and a descriptor skips the
       FIFO storage only while the FIFO is empty.
     - ``+test=hotspot``
   * - R4
     - A discarded cell and the last copy of an earlier cell of the same port freed slots in one
       cycle, and one of the two credits was lost.
     - medium
     - Discards free at their staging edge, the free bitmap takes several frees per cycle, and each
       input counts what it owes and sends one pulse per cycle.
     - ``+test=headers``
   * - R5
     - In distribution mode eight cells aligned to the slot all chose output 0 and left 8 cycles
       apart.
     - high
     - The choice is made at staging, counting staged descriptors, and the two stagings of a cycle
       see each other.
     - ``+test=distribution``
   * - R6
     - After a core reset of one element, an upstream that held 16 credits received 16 more and
       could overrun the slots.
     - high
     - Downstream counts capped at ``DOWNSTREAM_LIMIT``, and a cell that arrives without a credit
       is dropped and counted.
     - ``+test=reset_core``, ``+test=priority``
   * - R7
     - Raising one limit to 24 and lowering another to 8 left 136 credits out for 128 slots.
     - high
     - Limits 0 to 16 with PSLVERR above, a raise returns the difference and a lower limit holds
       back returns.
     - ``+test=credits``, ``+test=registers``
   * - R8
     - A neighbor not yet held returned a credit while clk_core was stopped, and an element that
       cleared hold before its neighbor switched sent beats at the wrong rate.
     - high
     - A separate switch command accepted only while held and drained, hold cleared only after every
       element reports the new rate, switch errors counted.
     - ``+test=rateswitch``, ``make rate-switch`` and ``make rate-switch-netlist``
   * - R9
     - A core reset at reduced rate set the fast enable at once and gave a 33 ps clock pulse, then
       ran at 1 GHz beside 750 MHz neighbors.
     - high
     - The mux keeps the active rate through a reset of either domain alone, and only a power-on
       reset returns it to full rate through the handshake.
     - ``+test=reset_core``
   * - R10
     - Credits returned at once after reset let the first beats arrive before the first marker,
       whose phase load then broke the rotations.
     - medium
     - Credits only after the first marker, or after 16 cycles without one with a slot error.
     - ``+test=reset_core``, ``+test=reset_apb_marker``
   * - R11
     - After a lone core reset a downstream neighbor that held none of the element's cells owed it
       no credit, so the element's output never sent again.
     - high
     - Credit resynchronization command on each input, used by the lone-reset sequence.
     - ``+test=reset_core``
   * - R12
     - The mux path took 88 to 155 ps, so a tree built for 350 ps from the mux missed 420 ps from
       the pins.
     - high
     - SLVT cells in the mux path, tree built for 325 ps, port clock gates at the first branch.
       Outcome in release 1.2: the gates beside their registers, two and three buffers below the mux,
       kept insertion within the limits (194.8 ps from the mux and 271.9 ps from the pins at SS in the
       release run of 1.2), so a deeper gate did not break the budget. Releases 1.0 and 1.1 keep the first-branch rule (G1 to
       G10).
     - ``make check-clock-tree`` on the final layout in both rate modes at SS and FF;
       ``make r12-clock-tree`` on the layout of release 1.2
   * - R13
     - Egress budget taken against an ideal clock left 29 ps.
     - none
     - Not a fault. Budgets count from the mean clock arrival, and port registers stand within
       30 ps of it.
     - Sign-off port budgets and port register skew in every mode
       (``runs/signoff-first-full-pass.rst``)
   * - R14
     - M6 and M8 are both horizontal, so the M9 supply pins had no path down to the M6 straps.
     - medium
     - Coarse vertical M7 straps join M6 to M8.
     - Sign-off grid check and static IR drop (``runs/power-grid-feed.rst``)
   * - R15
     - The block's drop and the chip grid's drop add.
     - low
     - No change to the limit. The 2% is the block's own at its M9 pins, and the integration notes
       state the feed.
     - Sign-off static IR drop with the sources written in the configuration
       (``runs/power-grid-feed.rst``)
   * - S1
     - After a reset, a port could lock onto the middle of a cell still arriving, and a cell cut
       short shifted every later cell.
     - high
     - A port arms only after seeing valid low, and valid falling inside a cell ends it with a frame
       error.
     - ``+test=reset_core``, ``+test=headers``
   * - S2
     - Lowering a limit dropped cells that the upstream sent on credits it already held.
     - high
     - The element counts the upstream's credits and returns only while held plus upstream is below
       the limit.
     - ``+test=credits``
   * - S3
     - Elements at the fabric's edge received beats or credits from sources and sinks while their
       clock was stopped.
     - high
     - The fabric sequence stops external sources and sinks and waits for their confirmation.
       Drained also needs every input to owe no credit.
     - ``+test=rateswitch``
   * - S4
     - After a lone reset, credits sent by neighbors before the element left reset were lost, and
       hold could be cleared before the credits were back.
     - high
     - The neighbors are held and drained before release. The reset element is configured, its own
       inputs and the downstream inputs it feeds are resynchronized, and hold is cleared only when
       every one of them shows held plus upstream at its limit.
     - ``+test=reset_core``
   * - S5
     - A multicast head that needed two full queues lost every freed entry to unicast heads and
       starved.
     - medium
     - Reservation token, and all copies of a head enqueued at once.
     - ``+test=hotspot``
   * - S6
     - Distribution mode discarded multicast cells whose range spanned several higher digits.
     - medium
     - The digit check applies in routing mode only.
     - ``+test=headers``
   * - C1
     - The register file's typical view with a 10% derate read 240 ps at SS and 196 ps at FF, where the
       kit's own corner ratios give about 320 and 157; setup and hold at its pins were not scaled at all.
       With scaled views the old layout missed the bank read path by 54.2 ps.
     - high
     - Views at SS and FF scaled by the ratios of four named kit cells (``scripts/sram_views.py``),
       read by synthesis, every layout stage and sign-off; the 5% derate stays. The rebuilt layout has
       +49.2 ps on the read path. Every bank figure stays an estimate.
     - ``make bank-timing``, ``runs/register-file-views.rst``, sign-off slack
   * - C2
     - The deliverable lists ECO scripts, and none existed, so a late violation could only be mended by
       a new full run.
     - medium
     - ``flow/eco.tcl`` on the filled and extracted layout: repair at both corners, incremental reroute,
       refill and extraction; ``make final`` runs it.
     - ``runs/eco-stage.rst``
   * - C3
     - The port clock gates hung four and five buffers below the mux, not at the first branch level.
     - low
     - The gates hang on the net of the root buffer beside the mux, each with its own trunk of
       repeaters, and delay buffers balance the 17 branches. Skew, insertion and the port register
       spread stay within their targets; the tree's power rose by about a third in the sustained
       workload. Release 1.2 returns the gates to their registers (G1 to G10).
     - ``make check-clock-tree``, ``runs/clock-gates-first-branch.rst``, ``runs/release-1.2.rst``
   * - C4
     - Seven mutants survived: a slot grant path, an occupancy compare, an upstream credit bit, two
       counter saturations, the APB response register and a second cell while a slot is owed.
     - medium
     - New bench checks kill four, a formal check holds the 32-bit saturation, and a proof shows the
       credit bit equivalent for limits up to 16. The owed-slot mutant is unreachable in the RTL.
     - ``runs/mutants-survivors.rst``, ``make mutant-cases``
   * - C5
     - Probing the owed-slot mutant: a whole cell after a staged and cut one on the same port is
       accepted with no slot while two other inputs take the grants for six cycles, and both cells leave
       corrupted. The specification's grant within four cycles does not hold (five seen in a soak).
     - high
     - The port's request was blocked in every cut cycle, which cost it the cycle in which the rotating
       order would have served it. It is now blocked only when the cut returns the slot to the port,
       so the port asks in each of the seven cycles before the next bank 0 write, and the order serves
       every port within seven. The check at the window's start now also fires on a cell accepted at
       its bank 0 phase without a slot, and fails on the old RTL. The specification states the bound.
       A second trial, with the cut after six beats, then found an owing cell staged at its bank 0
       phase in the same cycle as its slot was bound, which staged the old slot. The head of the
       descriptor FIFO is now held back while its slot is owed.
     - ``credits`` run (its last trials), ``make owed-slot``, ``make grant-bound``,
       ``runs/owed-slot-fix.rst``
   * - C6
     - The rate-switch test switched at the first ``drained`` and skipped the 100-cycle wait of the
       integration notes, on one seed and one clk_slow phase.
     - medium
     - The test runs the notes' sequence with the wait, four seeds and four offsets on the RTL and two
       offsets on the final netlist. With the layout's SS delays annotated in a trial, the steady
       full-rate low phase was 490 to 494 ps from the gates' rise and fall asymmetry; switches added no
       shorter phase.
     - ``make rate-switch``, ``make rate-switch-netlist``, ``runs/rate-switch.rst``
   * - C7
     - The scan check took chain lengths and polarity from the netlist it simulated, so a consistent but
       wrong stitch order would pass.
     - medium
     - The stitcher writes its own record of every chain, and the check holds the traced chains to it.
     - ``make scan-shift``, ``make scan-shift-swap-case``
   * - C8
     - DRC ran on 51 of the die's 252 windows, and the IR figure rests on a feed along every pin that the
       chip may not give.
     - medium
     - Twenty draws of the deck on the layout of release 1.0 (its own and 19 other seeds) reached 238 of
       the 252 windows, none with a violation beyond the stock rules. The 14 others lie mostly under the
       black-box banks, no draw picked them, and they are not checked.
       With one point per rail every 50 um the drop is 3.5%; M9 straps of 4.0 um every 10.8 um per rail
       hold it at 1.7% and 1.8% at no cost in signal tracks (estimate).
     - ``runs/release-1.0.rst``, ``runs/power-grid-coarse-feed.rst``
   * - C9
     - The plan's 50,000 placed instances stood against 83,232, the picture hid the floorplan, and CI took
       35 minutes against its 20-minute aim.
     - low
     - The specification gives the size by unit with the reason for each difference, the picture shows
       banks, cells and pins, and the CI steps run side by side (848 s on a clean clone).
     - ``make synth-units`` (``tools/synth_units.mk``), ``.ci/run``
   * - E1
     - Lone reset with a downstream neighbor D in distribution mode: a cell on another input of D
       after D reported drained changes its occupancy order, lets a blocked head on the input fed by
       the reset element E be staged, frees the discarded cell behind it, and its credit reaches E
       between steps 4 and 6, so E ends one credit ahead of D's count. The state needs every output
       of D at 16 cells, which distribution mode alone cannot reach with queues of 16, so it also
       needs a change from routing to distribution mode with cells queued.
     - high
     - The sequence of ``doc/integration.rst`` also holds, and waits for ``drained`` of, every other
       element that feeds a downstream neighbor of E. The element is not changed, because a port
       that stops staging at its first failure under hold would change the staging of every port.
     - ``+direct=lone_reset_distribution`` passes with the sequence; its case
       ``lone_reset_feeder`` sends one cell on another input after ``drained`` and fails on the
       pulse to E (``make eco-rate-switch``, ``make eco-rate-switch-case``)
   * - E2
     - A fabric with release 1.0 elements: the 100-cycle wait after ``drained`` rests on the 54
       cycles that one test saw, and a 1.0 element can send its late credit up to about 1,290 cycles
       after ``drained`` by the staging rules.
     - high
     - The integration notes ask for 1,300 cycles after ``drained`` wherever a 1.0 element takes
       part, in the rate switch and in the lone reset, and say that a chip built from one block holds
       one release.
     - The derivation in the specification; ``make eco-rate-switch-release`` shows the late credit
       of the 1.0 RTL in every run
   * - E3
     - The common drain time and the tail of the bound left out the move of the reservation token
       after the last staging: the bound is 1,312 cycles, not 1,307, and the common case 16 to 23
       cycles.
     - medium
     - The specification states the token timing and derives both figures again.
     - The ``drain_bound`` check of every rate-switch run (16 to 77 cycles measured), its case
       ``slow_drain``, ``make eco-staging-still``, and ``make eco-drained-timing`` (the 16, 17 and 18
       cycles proved on the scheduler and the rate control)
   * - E4
     - ``ID`` was the same in both releases, so software could not tell which elements need the
       1.0 wait.
     - low
     - ``ID`` reads 0x5345_0002 in release 1.1.
     - ``+test=registers`` of the patched bench
   * - E5
     - Credits after hold clears reach running clocks only if hold is cleared at the end of the
       sequences, and the port lets hold clear while a switch is pending.
     - low
     - The rate-switch sequence forbids clearing hold while any element reports
       ``switch_pending``.
     - None beyond the sequence; the rate-switch test clears hold only after the new rate is active
   * - E6
     - The specification did not state when a waiting flag changes, when the token moves, or when
       its reservation takes effect, on which the safety argument rests.
     - low
     - Section Reservation token states them.
     - ``make eco-staging-still`` (proof on the scheduler), ``+direct=full_queue``
   * - E7
     - Whether a discarded head needs room or can wait or hold the token was not stated.
     - low
     - A discarded head is freed at its staging phase whatever the queues, and never waits.
     - ``+test=headers``, ``+direct=discard_behind``
   * - E8
     - What happens to the descriptor of a withdrawn owing cell, and to a slot granted at the edge of
       the withdrawal, was not stated; one reading held a head back for ever.
     - low
     - Section Framing and the interface's table of requests that meet state that the descriptor
       leaves the FIFO at the cut and the granted slot stays with the port.
     - ``make owed-slot`` (trials that end the ``credits`` run)
   * - G1
     - An ingress port whose alignment buffer the placer pulls 55 um from the input register spans 54
       by 16.5 um, more than the 50 um square. The split asked for a second gate in the RTL, which
       release 1.2 does not change, found only at the clock tree stage, and a split of the data word
       into halves leaves both halves as wide.
     - medium
     - A port is split by function, input register and alignment buffer, as an RTL patch in
       ``eco/`` with its own equivalence run. The clock tree stage stops on a port that does not fit
       and never clones a gate. Every port of the 1.2 layout fits (ingress 25.2 to 42.0 by 14.8 to
       23.2 um, egress 14.8 to 29.6 by 10.5 to 45.9 um).
     - Clock tree stage of ``make r12-final`` (span of each port)
   * - G2
     - A tree built for 325 ps behind a 95 ps mux path reaches 420 ps from the pins before the 5%
       late derate and 441 ps with it.
     - low
     - The limits hold with the derate, which leaves 400 ps from the pins before it. The 1.2 layout
       reaches 271.9 ps from the pins at SS (``make r12-clock-tree`` in the release run of 1.2).
     - ``make r12-clock-tree``, sign-off ``clocks``
   * - G3
     - The balance corrected only early branches. A late gated branch, for a gate tapped too low,
       had no rule, and a delay buffer could overshoot the 7 ps window.
     - low
     - A gated branch may come up to 20 ps after the ungated registers at the clock tree stage, a
       quarter of the skew limit, and a later one stops the stage. Taking a late gate's clock from a
       higher level was tried and made the branch later still, by the longer wire from the higher
       driver (``runs/release-1.2.rst``).
     - Clock tree stage of ``make r12-final``, ``make r12-clock-tree``
   * - G4
     - The enable's lead over the registers' edge was stated as the gate's tree alone, without the
       gate's own delay.
     - low
     - The lead is the gate's delay and its tree's latency, 54 to 92 ps at SS in the 1.2 layout,
       against about 180 ps at the first branch level.
     - Sign-off ``slack`` (gating checks)
   * - G5
     - ``scan_enable`` reaches gates up to about 200 um from its pin, and sign-off holds it by case
       analysis.
     - none
     - Not a fault. Where the flow leaves ``scan_enable`` free, its SDC bounds every path from it,
       the gates' test enables included, by a maximum delay of 1 ns; sign-off's crossing table lists
       it as static for each mode.
     - ``make r12-scan-shift``, CI flow check
   * - G6
     - A split port has two gates, which the gate count of 16 and the one name ``u_gate`` did not
       allow for.
     - low
     - Section Port clock gates counts 16 unless a port is split.
     - None; no port of the 1.2 layout is split
   * - G7
     - A gated and an ungated register on one edge, both rate modes, SS and FF: setup at SS loses at
       most 20.4 ps of derate on the unshared clock path, and hold at FF needs the repair of 1.1.
     - none
     - Not a fault. The tightest crossing, a bank read into an egress register, keeps its margin.
     - Sign-off ``slack`` in every mode and corner
   * - G8
     - An enable that rises in the cycle before a cell's first beat, with the gate's edge 130 ps ahead
       of its registers at most: 440 ps of the full-rate cycle remain after the 400 ps input delay.
     - none
     - Not a fault. The first beat is captured in both rate modes.
     - ``+test=latency``, sign-off ``slack`` (gating checks)
   * - G9
     - Scan shift through a gate, and a rate switch while a gate closes.
     - none
     - Not a fault. ``scan_enable`` opens every gate in shift, and a gate removes only whole high
       phases, so gated registers keep the mux output's phases of 500 ps or more.
     - ``make r12-scan-shift``, ``make r12-rate-switch-netlist``
   * - G10
     - Ingress port registers behind a gate against the mean arrival: 27.8 ps with the attempt runs'
       figures, against 50 ps at full rate and 67 ps at reduced rate.
     - none
     - Not a fault.
     - Sign-off ``clocks`` (port registers)
   * - T1
     - The random-start load runs of the rate switch on the 1.2 netlist power the drained register up
       at 1. The testbench opened a drained-silence period in the first cycle after the power-on
       release, before the element's first clk_core edge, and kept it through the element's reset and
       start, so it counted the credit outputs' power-up values (cycles 21 to 24) and the 16 start
       credits of each input (cycles 37 and 38) as pulses after ``drained``, 20 failures in each run.
     - medium
     - The bench patch opens a period only from the judging start, 14 cycles after a release. The
       outputs are undefined until the first clk_core edge after a release, and ``hold`` is 0 after
       a reset, so no true period can open before it (Sheki-SE interface, sections Resets at the
       ports and Registers). The element does not change.
     - ``make r12-rate-switch-netlist`` (both random starts pass), ``make r12-rate-switch-start-cases``
       (the check as it stood at 1.2 fails those runs again, and a stray credit in the first period
       after the judging start fails the mended check), ``make r12-rate-switch-starts`` (five power-up
       seeds on the 1.2 and 1.1 netlists), ``make eco-rate-switch-case`` (``drained_credit_first``)
   * - T2
     - Power-on with one element whose ``apb_reset_n`` rises one clk_fast cycle or more before the
       resets of its neighbors: its mux leaves reset on the first of its two resets, so its clock
       starts that much earlier, and its port registers can take the pins at the edge at which a
       neighbor's credit outputs first become defined, or before. The element then counts the
       neighbor's power-up values as credit pulses. With both resets released together everywhere,
       the last output is defined one cycle before the first sample.
     - low
     - None to the element. The integration notes (section Power-on) give the margin and require
       both resets of every element to be released within one clk_fast cycle.
     - None for unequal releases; every bench run releases both resets in one cycle. ``make
       r13-power-on`` (working build of commit 9492fac) shows the first clk_core edge at the fifth
       clk_fast edge after the release and the first sample at the seventh
   * - T3
     - Every slot holds a cell, one copy leaves and frees slot 0, the only free slot, and its input
       asks for it. A slot manager whose free-slot flag compares the free map with 1 instead of 0
       grants nothing, so the input never returns its credit while no other slot is freed. No run
       of the testbench fills the buffer and then frees slot 0 alone.
     - medium
     - None to the element; the RTL grants the slot. A bench of its own at the pins fills all 128
       slots and frees each alone once. The flag's other wrong value, one slot read as free with
       none free, needs a port that asks with no slot free, which the claim bound rules out (Sheki-SE
       specification, section Slots and credits); that is argued.
     - ``make lone-free-slot`` and ``eco-lone-free-slot`` (commit aeb6ef3: 128 of 128 granted,
       slowest credit 11 cycles), ``make lone-free-slot-case`` (the fault fails it),
       ``runs/lone-free-slot.rst``
   * - F1
     - A drained element whose phase differs from the fabric's, under hold, with an out-of-phase
       marker on the pins in the cycle of beat 0 of a cell on any input. The marker was judged
       against ``drained``, which describes the cycle before, so the phase jumped while beat 0 sat
       in the input register, and the cell's write window took part of its banks from the old phase
       and part from the new: a copy left with another beat of its cell as beat 0.
     - high
     - A marker loads only if no ``ingressN_valid`` was captured at its edge. Otherwise it is
       ignored and counts a slot error when it is out of phase (Sheki-SE interface, section Slot
       marker). Beats captured earlier are ruled out by ``drained``.
     - ``marker_with_beat`` (every input, markers 3 cycles before to 3 after beat 0), which fails on
       the RTL of release 1.2.1 (``make r13-bench-release``)
   * - F2
     - The same element with cells queued for every output, and an out-of-phase marker that loads
       at the edge at which a ``CONTROL`` write clears hold. The candidate heads and credit of the
       output that selects in the first cycle of the new phase were registered from the old phase,
       so that output sent a copy of a cell for another output, or of another cell's beats. The bench
       found a second case one cycle later: a marker judged in the first cycle without hold, while
       ``drained`` still read 1, loaded with a select of the old phase in flight.
     - high
     - A marker loads only with hold set in the cycle in which it is judged, and no output selects
       in the first cycle of a new phase (``phase_loaded``).
     - ``marker_at_hold_clear`` (markers 12 cycles before to 12 after the write, every phase jump),
       which fails at both offsets on the RTL of release 1.2.1 (``make r13-bench-release``)
   * - F3
     - ``DOWNSTREAM_LIMIT`` 0, an output at count 0 with cells queued, and one egress credit pulse
       two cycles before the output's select cycle. The registered pulse counted as a credit ahead
       of the cap, so one copy left, and the count wrapped back to the limit.
     - medium
     - The pulse counts toward the next select only below a nonzero limit. The same term covers a
       limit lowered to 0 at the edge before an output's select, which the old term let through on
       a count that the cap had already cleared. That case is argued, not tested.
     - ``downstream_limit_zero`` (one pulse in each of the 8 cycles of a cell cycle on every
       output), which fails on the RTL of release 1.2.1 (``make r13-bench-release``)
   * - F4
     - A lone APB reset that ends as a lone core reset begins, or the reverse, at reduced rate. The
       clock mux takes its power-on reset from an OR of the two pins, so any overlap clears it. A
       long one returns the element to full rate among neighbors at reduced rate, and a short one
       can clear some of its three reset synchronizers and not others and give clk_core a short
       phase. The integration notes said nothing of it, and the constraints' comments said that the
       pins reached only reset synchronizers.
     - high
     - None in the RTL. The integration notes (section Resets) require the two pins never to
       overlap outside power-on, with the rise of one at least 1 ns ahead of the fall of the other
       at the pins, and the comments name the OR. A mux that samples each pin on clk_fast and
       filters the overlap was built and set aside, because it leaves the mux unreset for the first
       clk_fast cycles after power is applied and starts clk_core three cycles later
       (``runs/release-1.3.rst``).
     - ``resets_apart`` (lone resets 1 and 3 ns apart, in both orders, at reduced rate: the rate is
       kept and cells pass), which passes on the RTL of release 1.2.1 too. An overlap is not
       simulated, since a zero-delay run cannot show a short pulse
