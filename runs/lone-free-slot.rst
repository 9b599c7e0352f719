Lone free slot: the allocator with a single free slot, at the pins
===================================================================

The bench of this record checks the slot allocator with a single free slot, seen at the pins. The
fault that it answers is a free-slot flag that compares the free map with 1 instead of 0
(``tests/cases/mutant_lone_slot_zero.patch``). No run of the testbench fills the buffer and then
frees slot 0 while it is the only free slot, so none of them fails on that fault; the testbench is
locked, so the test is a bench of its own. The RTL grants the slot.

What the fault changes
----------------------

The flag gates the first grant, the find-first from the bottom of the free map. It differs from the
RTL for two values of the map:

- Only slot 0 free (the map is 1): the flag reads 0, so no port is granted the slot. A port that asks
  for it waits until a second slot is freed. If its input has no credit out, it sends no credit
  either (Sheki-SE specification, section Slots and credits: a credit needs a prefetched slot or an
  ``upstream`` of at least 1), and with no other slot freed it never does.
- No slot free (the map is 0): the flag reads 1, and a port that asked would be granted slot 0, which
  holds a cell. The specification's claim bound in the same section (each input's ``held`` plus the
  larger of ``upstream`` and its prefetched slot never exceeds 16, so the eight claims fit in 128
  slots) leaves at least one slot free whenever a port asks, so no port asks then and the grant is
  never made. No output can show this half. It is argued from the claim bound and not proved for
  the RTL. The bench below passes through a full buffer 129 times, after the fill and after each
  refill, and on the fault no copy came out wrong.

The test
--------

``tests/cases/lone_free_slot_tb.sv`` drives ``sheki_se`` at its pins at full rate, with the register
defaults (routing mode, stage 0, every limit 16) and no APB access but three rounds of
``CREDIT_STATE`` reads:

1. Power-on, the marker every eight cycles, and a first credit at every input.
2. The fill: 16 unicast cells at each input for the output of its own number, with no downstream
   credit, so every slot holds a cell and no port holds a prefetched slot. Each input must have had
   exactly 16 credits, and ``CREDIT_STATE`` must read 16 held and no credit out everywhere.
3. The rounds: one downstream credit at a time, to outputs 0 to 7 in turn, 16 rounds. The copy that
   leaves frees the only free slot, and its input must send a credit within 32 cycles
   (``lone_free_slot_granted``) while no other input gets one (``lone_free_slot_quiet``). Exactly one
   copy leaves, and a cell sent on the credit fills the buffer again. Output o's queue holds input
   o's cells in order, so round r frees the slot of the r-th cell of the fill at each output, and the
   rounds free each of the 128 slots alone once, whichever cells hold them.
4. The drain: 16 downstream credits at each output; all 256 copies must leave intact, beat for beat,
   each input must end with 48 credits, and ``CREDIT_STATE`` must read 0 held and 16 out.

The bound of 32 cycles covers the count of the downstream credit, up to a cell cycle to the output's
select, the free and the lowered ``held``, up to seven cycles of asking for the slot (the grant
bound of the same section) and the pulse to the pin, about 22 cycles in all.

``make lone-free-slot`` runs it on the committed RTL and ``make eco-lone-free-slot`` on the patched
RTL of release 1.3, with the case below. CI runs both, and ``make signoff`` runs the one on the
patched RTL. CI on a clean clone of commit aeb6ef3 with an empty home passed 10 of 10 steps in 638 s,
the new step in 7 s (at commit 43447ec, whose bench declared its own pins and CRC, 729 s and 8 s).

Runs
----

On commit aeb6ef3, at 18:25 on 2026-12-23 (``make lone-free-slot lone-free-slot-case
eco-lone-free-slot``, one thread). The bench of commit 43447ec gave the same figures and misses;
only its plant crc, which took polynomial 0x05, also failed ``cells_intact``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Result
   * - Release 1.0 (committed)
     - LONE FREE SLOT PASS: 128 of 128 rounds granted, the slowest credit 11 cycles after its
       downstream credit; 256 copies intact; 1,032 quiet checks, 24 register reads
   * - Release 1.3 (patched copy)
     - the same figures
   * - Release 1.0 with the fault
     - fails on exactly ``lone_free_slot_granted`` and ``lone_free_slot_quiet``, on both RTLs::

          MISS lone_free_slot_granted at 756501 ps, cycle 756: round 0: no credit at input 1
               within 32 cycles of one downstream credit of output 1, whose copy frees the only
               free slot
          MISS lone_free_slot_quiet at 804501 ps, cycle 804: round 0, output 1: input 1 had 0
               credits in the step, expected 1
          MISS lone_free_slot_quiet at 842501 ps, cycle 842: round 0, output 2: input 1 had 1
               credits in the step, expected 0

The miss in round 0 at input 1 shows that input 1's first cell of the fill held slot 0. The step of
output 2 then freed a second slot, and both inputs were granted.

Every other check of the bench is seen to fail once on a fault planted in the bench
(``+plant=NAME``, listed with the checks that each must fail in
``tests/cases/lone_free_slot_plants.tsv``): outputs judged from the reset's release
(``outputs_known``), every header check one bit off (``header_check_examples``,
``one_copy_per_credit``), ``core_reset_n`` kept low (``started``), one check bit flipped in the fill
(``lone_free_slot_quiet``, ``credit_state``, ``drained_in_full``), a wrong beat expected
(``cells_intact``) and a run that does not end (``watchdog``). All six failed as listed in the runs
above.

The eight mutant patches of ``tests/cases`` that apply to the committed RTL (the seven drained ones
apply only to the patched copy) were also run through the bench once, outside make, on commit aeb6ef3:
only this fault fails it. The bench is not a general test of the element; it holds one scenario.

Not run
-------

- The bench runs at full rate only, and only on the RTL: no netlist run, no reduced rate.
- The half of the fault with no slot free is argued, not tested (above).
- The sign-off command was not run on this change; its mutant draw and bench use the locked testbench,
  which this change does not touch.
