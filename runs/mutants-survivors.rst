Mutants: the survivors of the second draw
=========================================

The mutant check of sign-off (``signoff run signoff/sheki_se.toml --only mutants -j 2``) ran on the RTL of
the freeze and the testbench as it stood at 16:06, and again at 18:31 after the checks below were added. The
RTL did not change. The first run left the seven survivors that the first draw's record lists as weaknesses
of the testbench::

   PASS  mutants      2 of 2 items passed, 992 s
         note: survivor 0 (all): rtl/se_slot_manager.sv:207: u_slot_manager.high_onehot[43] stuck at 0 in
               'second_grant && high_onehot[i]', in the logic of u_slot_manager.sources
         note: survivor 3 (all): rtl/se_occupancy_rank.sv:96: 'difference <= bound' stuck at 1 in
               'shift[k] & at_most[7 - k]', in the logic of u_scheduler.u_rank.next_not_above
         note: survivor 27 (all): rtl/se_slot_manager.sv:115: bit 4 of 'upstream[p]' stuck at 0 in
               'upstream[p] != 5'd0', in the logic of u_slot_manager.send
         note: survivor 91 (control): rtl/se_apb_regs.sv:422: 'counter_event[index] && !counter_full[index]'
               inverted ..., in the logic of u_registers.counter_low_full
         note: survivor 95 (control): rtl/se_apb_regs.sv:348: u_registers.executing stuck at 1 ...,
               in the logic of u_registers.response_data
         note: survivor 100 (control): rtl/se_ingress_port.sv:139: '!slot_owed' stuck at 1, in the logic of
               g_ingress[2].u_port.accept
         note: survivor 104 (control): rtl/se_apb_regs.sv:417: u_registers.counter_full[40] stuck at 0

Each mutant was traced in the mutated netlist that the check writes and written as a patch of the RTL in
``tests/cases/mutant_*.patch``. ``make mutant-cases`` applies each patch to its own copy of the RTL under
``$(BUILD)/mutants`` and shows that the new check fails on it.

New checks
----------

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Mutant
     - What it changes
     - Check
     - Run
   * - 0
     - Slot 43 granted from the top of the free map keeps the input that last took it from the bottom, so its
       credit goes back to that input.
     - ``slots_from_both_ends``: 120 cells sent one at a time fill slots 4 to 123 in order, output 3 frees
       slots 4 to 43, and inputs 1 and 2 ask together, so that one of them takes slot 43 from the top. Every
       input must end with its limit in credits and nothing held.
     - ``credits``
   * - 3
     - The order of outputs 0 and 7 says 0 is not above 7 whenever 0 gains two on 7 in a cycle.
     - ``distribution_count_after_select``: output 7 leaves its last cell while input 7 stages onto output 0,
       and the distribution cell staged in the next cycle must join output 7.
     - ``distribution``
   * - 91
     - The carry flag of CELLS_IN[7] is refreshed in cycles without an event, so the upper half counts one
       early at 65,535.
     - ``registers_count_past_16_bits``: input 7 alone sends 65,535 cells of one beat, and CELLS_IN[7] and
       FRAME_ERRORS[7] must read 65,535.
     - ``registers``
   * - 95
     - The read data follows the register until the APB side takes it, so a count is sampled up to the cycle
       before PREADY.
     - ``registers_read_held_for_acknowledge``: the core holds its read data while the acknowledge crosses two
       apb_clk flops, so no copy that left within the last two apb_clk periods before PREADY may be in
       CELLS_OUT[6].
     - ``registers``
   * - 104
     - SLOT_ERRORS wraps to 0 after 0xFFFF_FFFF instead of stopping.
     - ``make mutant-counters``: every counter clears, counts by one and stops, proved by induction from a
       core reset. From SLOT_ERRORS at 0xFFFF_FFF0 and CELLS_IN[7] at 0x0000_FFF0, which that proof shows are
       reached after 2^32 - 16 and 2^16 - 16 events, a bounded check of 24 cycles must also hold.
     - formal, outside the runs

The check of mutant 3 first aimed at the wrong term. The compare is ``difference <= -2`` (the constant is the
2-bit ``2'h2``), used when output 0 gains two on output 7, not when it loses two. Run on the mutated netlist,
the first version passed, and the check was rebuilt for the case above before the second draw.

The short cells of mutant 91 make the ``registers`` run the longest, at 154,794 cycles, and its watchdog
rises by 300 us for them. All twelve runs together took 11.5 s of simulation in sign-off (7.8 s before).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - 16:06, testbench before the new checks
     - 27 of 30 (pass)
     - 16 of 20 (pass)
     - 0, 3, 27, 91, 95, 100, 104
   * - 18:31, with the new checks
     - 29 of 30 (pass)
     - 18 of 20 (pass)
     - 27, 100, 104

``signoff run signoff/sheki_se.toml --only bench,coverage -j 2`` passed on the same tree: all twelve runs, 100%
of lines (874 of 874) and 99.5% of branches (375 of 377, the same two arms as before).

``make mutant-cases`` gave::

   mutant source_high_grant: run credits failed as expected on [R7_credit_limits_under_load
     credit_violations_counted credit_violations_under_load slots_from_both_ends ]
   mutant rank_not_above: run distribution failed as expected on [distribution_count_after_select ]
   mutant low_full_refresh: run registers failed as expected on [registers_count_past_16_bits ]
   mutant response_sampled_late: run registers failed as expected on [registers_read_held_for_acknowledge ]
   counters prove: PASS
   counters jump: PASS
   mutant full_flag_stuck: counters jump failed as expected, failed assertion ... step 16
   mutant low_full_refresh: counters jump failed as expected, failed assertion ... step 16
   mutant upstream_top_bit: clamped PASS
   mutant upstream_top_bit: open FAIL

Not killed
----------

Mutant 104 needs 2^32 - 1 events, which no run of sensible length reaches. The formal check above fails on it
at step 16 of the bounded check, but sign-off's own draw still counts it as a survivor.

Mutant 27 cannot be killed. It changes the credit pulse of input 5 only while ``upstream`` is 16 and the port
has no slot, and then ``held`` + ``upstream`` < limit cannot hold, since the register unit refuses a limit
above 16. ``make mutant-send`` proves the mutated slot manager equal to the RTL in every state once the limits
are at most 16 (k-induction with sby, about 2 minutes), and shows it different as soon as a limit may reach
17 (the failing case). The prover of sign-off gives up on it after its minute, so it stays a survivor.

Mutant 100 cannot be killed either. The RTL drops a cell only when its port still owes a slot for a cell that
was already staged when it was cut. The specification (Framing) places the drop after two cuts within about
four cycles, but a second cut withdraws the owing cell, and the next cell is accepted and owes its slot
again. A probe of that case on every input at every phase showed the owing cells withdrawn and every later
cell delivered, with no drop. A cell can only owe its slot past its staging if it was accepted at its bank 0
phase without a slot, which is the fault below, and in every such trial the port was granted its slot in the
next cycle, before that cell could be staged. No stimulus found so far reaches the drop.

Design fault
------------

The probe of mutant 100 found a case in which the RTL breaks the rule that an owed slot is granted before the
cell's bank 0 write. Input p sends a cell of seven beats that starts at its own bank 0 phase, is staged and
then cut, and a whole cell right after it, which again starts at the bank 0 phase. If two other inputs ask for
a slot in each of the six cycles between, in the order that the allocator serves ahead of input p, input p
waits six cycles for its slot (the specification gives four). Its cut cycle hides the cycle that would serve
it. The whole cell is then accepted in the cycle in which its window opens, without a slot. Its beats are
written into the slot that the port held before, which is the cut cell's, and its descriptor gets the new
slot. Both cells come out wrong. The assertion ``owed_slot_in_time`` does not see it, because ``slot_owed``
only rises at the end of that cycle.

The testbench run ``owed_slot`` (``make owed-slot``, not one of the sign-off runs) repeats the case on every
input, after resets that put the phase at two neighbouring points of the allocator's order. It fails on the
RTL::

   MISS slot_before_bank_zero at 192000 ps, cycle 192: output 4 sent a copy not owed to it,
        header 07554220000001b3, owed 00100000
   MISS slot_before_bank_zero at 199000 ps, cycle 199: output 5 sent a copy not owed to it,
        header xxxxxxxxxxxxxxxx, owed 00010000
   MISS slot_before_bank_zero at 2967000 ps, cycle 2967: 2 copies still owed after 2000 cycles:
        input 0 serial 1 owed 00100000; input 4 serial 8 owed 00000010;
   CHECK slot_before_bank_zero FAIL (110 checked, 10 failed)
   BENCH FAIL (1 checks failed)

Inputs 0 and 4 were hit after power-on and again after the first reset. The RTL was not changed in
this run's commit, and the run stayed in as a listed miss. The fault was fixed later, together with a
second one that a new trial found (``owed-slot-fix.rst``).

Not run
-------

The gate-level runs of sign-off (``gatesim``) were not run on the new testbench. The ``registers`` run is
now about seven times longer in cycles, which the gate-level simulations will feel most.
