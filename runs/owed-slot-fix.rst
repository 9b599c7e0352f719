Owed slot: the request during a cut and the staging of an owing cell
====================================================================

The probe of mutant 100 had found that a whole cell following a staged and cut cell on the same port
could be accepted at its bank 0 phase with no slot (``runs/mutants-survivors.rst``, section Design
fault). The RTL was changed for it, with the failing run ``owed_slot`` as the reason, and the trials of
that run now end the sign-off run ``credits``, since the bench check allows at most twelve runs.

Cause
-----

The slot allocator grants to the first and the last requester in an order that starts one port later
every cycle, so a port is served at the latest when the order starts at it or at the next port. Any
seven consecutive cycles of asking therefore include a grant. A port takes its slot at a cell's accept
and needs the next one before the next cell's bank 0 write, which comes at least eight cycles later,
so it has exactly seven cycles. The request was blocked in every cycle of a cut, to keep a grant from
meeting the return of an unstaged cut cell's slot. After a cut of a staged cell nothing returns, but
the port still lost that cycle, and two other ports asking in the right pattern then kept it unserved
until the bank 0 write.

The request is now blocked only in a cycle in which a cut returns the slot (``recycle``). The check
``owed_slot_in_time`` at the start of a write window now also fires when a cell accepted in that cycle
has no slot, which the old form could not see because the debt is registered at the end of the cycle.

A second trial was added with the cut after six beats, so that the whole cell starts in the cycle
after the cut, before the port is served, and owes its slot. On the RTL with only the request fixed it
failed: the owing cell was alone in its descriptor FIFO and was staged at its bank 0 phase in the very
cycle in which the grant bound its slot, so the staged copy carried the old slot and the output read
the cut cell. The head of the FIFO is now held back while its slot is owed. The same trial kills
mutant 90, a patch of the single head that the request fix had left unreached, and
``tests/cases/mutant_single_head_unpatched.patch`` repeats it in ``make mutant-cases``.

Results
-------

``make bench BENCH_RUNS=credits``, seed 1, 96 trials (every input, cuts after seven and after six beats,
after power-on and after lone resets at marker offsets 3, 4, 1, 5 and 7), RTL of each state. A probe of
the final RTL (a print of every accepted cell without a slot, not committed) showed each input owing a
slot in at least one trial, inputs 0 and 4 in two.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``slot_before_bank_zero``
     - ``owed_slot_in_time``
   * - As frozen at a6edc74 (only the check widened)
     - 36 of 357 failed
     - fired 10 times
   * - Request kept during a cut of a staged cell
     - 19 of 357 failed (cuts after six beats)
     - did not fire
   * - Owing head held back as well
     - 0 of 357 failed
     - did not fire

::

   MISS slot_before_bank_zero at 17736000 ps, cycle 17736: output 4 sent a copy not owed to it, header 0eade0100000d358, owed 00100000
   ERROR: rtl/se_ingress_port.sv:226: [ProcAssertFail] immediate assertion failed
          Time: 17723500  Scope: sheki_se_tb.dut.g_ingress[0].u_port.owed_slot_in_time

The sign-off command's lock, design, bench and coverage checks passed on the changed RTL (12 runs in
11.7 s of simulation, coverage 100% of lines and 99.5% of branches), and so did its mutant check: 29 of
30 and 18 of 20 in control caught, with the same three survivors as before (27, 100 and 104). Mutant 90
had survived the request fix alone, since the only owing cells then came at inputs 0 and 4.

Grant bound
-----------

``make grant-bound`` checks the bound on the slot manager alone with SymbiYosys, counting the cycles in
which a port surely asks (it owes a slot, has none and returns none). With two free slots assumed in
every cycle, which the specification argues the credit limits leave, k-induction proves that the count never exceeds seven. From
reset, without that assumption, a 40-cycle check finds no count over seven (40 cycles grant at most 80 of
the 128 slots). With six as the bound it fails at step 8, so seven is the tightest bound. These checks
were added after the release commit and ran on its RTL.

Not run
-------

No simulation measures the longest wait; the trials show only that the waits they make stay in time.
