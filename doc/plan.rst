======================
Sheki-SE specification
======================

Sheki-SE is an 8x8 shared-buffer cell switching element with range multicast. Cells of 64 bytes
arrive on eight 64-bit valid/credit links on the west edge, are written once into a cell buffer of
eight 1R1W 128x64 SRAM banks, and leave on eight links on the east edge, one copy for each output
that the routing and copy unit marks. At 1.0 GHz each link carries 64 Gb/s and the element
512 Gb/s. The fabric chip places the hardened block ``sheki_se`` 16 times in a multistage network.
The block runs at full rate from clk_fast (1.0 GHz) or at reduced rate from clk_slow (750 MHz), and
switches between them at run time without a reset.

The element follows the switch element of the report Design of a Gigabit ATM Switch (sections 2,
2.1 and 3): a common cell buffer reached through crossbars, routing by one base-8 digit of the
destination per stage, a copy-range option for multicast, dynamic load distribution in the first
stages of the network, and flow control between neighbors so that the network loses no cell. The
ports, registers and their protocols are specified in ``doc/interface.rst``, and the chip-level
sequences in ``doc/integration.rst``.

Data flow
=========

A cell enters an ingress port, whose input register captures one beat per cycle. The port checks
the header of beat 0, asks the routing and copy unit for the set of outputs, and writes the eight
beats into the eight banks through the write crossbar, one bank per cycle, all at the address of
one free slot. A descriptor (slot, output mask, priority) then goes into the port's descriptor FIFO
and from there into the pointer queues of the marked outputs. Each output selects one descriptor
per cell cycle from its queues when it has a downstream credit, and reads the eight beats through
the read crossbar into its egress register. A multicast copy gets its header rewritten on the way
out. The slot is freed when its last copy is selected, and its input then returns a credit to the
upstream neighbor.

The cell is written once and copied only at the reads, as late as the element allows, because a copy
made late takes the fewest resources (Multicast ATM Switches: Survey and Performance Evaluation,
section 2.3.7).

.. list-table:: Units
   :header-rows: 1
   :widths: 24 8 68

   * - Module
     - Count
     - Function
   * - ``se_cell_phase``
     - 1
     - Phase counter, start after reset on a marker or after 16 cycles, slot errors
   * - ``se_ingress_port``
     - 8
     - Input register, alignment buffer of 7 beats behind one clock gate, framing, arming, cut
       cells, write window, credit acceptance
   * - ``se_descriptor_fifo``
     - 8
     - Descriptor FIFO of 16 entries with a registered head
   * - ``se_route``
     - 8
     - Header checks, stage digit, range mask
   * - ``se_write_crossbar``
     - 1
     - Port p drives bank (p + t) mod 8 in a cycle of phase t
   * - ``se_cell_buffer``
     - 1
     - Eight ``se_sram_128x64`` banks, beat k of every cell in bank k, slot equal to address
   * - ``se_read_crossbar``
     - 1
     - Output o reads bank (o + t) mod 8 in a cycle of phase t
   * - ``se_egress_port``
     - 8
     - Egress register behind a clock gate, valid, range narrowing and check update of beat 0
   * - ``se_output_scheduler``
     - 1
     - Two staging lanes, reservation token, 16 pointer queues, select with strict priority,
       downstream credit counters
   * - ``se_staging_lane``
     - 2
     - Room and reservation check of one staging
   * - ``se_occupancy_rank``
     - 1
     - Least occupied output in distribution mode, from pairwise differences of the queue counts
   * - ``se_pointer_queue``
     - 16
     - Queue of slot pointers, two writes and one read a cycle
   * - ``se_slot_manager``
     - 1
     - Free bitmap, allocator, copy count, source input and rewrite data of each slot, held and
       upstream counts, credit pulses
   * - ``se_rate_control``
     - 1
     - Hold, drain detection, switch command, switch errors
   * - ``se_clock_mux``
     - 1
     - Glitch-free select of clk_fast or clk_slow, and of scan_clk in test mode
   * - ``se_apb_regs``
     - 1
     - APB4 slave, bridge into clk_core, configuration and counters

The wrappers ``se_sram_128x64``, ``se_clock_gate``, ``se_sync``, ``se_reset_sync``,
``se_clock_or`` and ``se_clock_test_mux`` are the only modules that instantiate kit cells or the
SRAM macro.

Cell format
===========

A cell is eight beats of 64 bits on consecutive cycles with valid high. Beat 0 carries the header
and beats 1 to 7 carry payload that the element never reads. The header follows the routing tag of
the report Design of a Gigabit ATM Switch (sections 2 and 2.1), which puts a pair of output numbers
in each cell so that one format serves unicast, copy-by-two and copy-range.

.. list-table:: Header (beat 0)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``multicast``
     - 1 for a range copy to every output between ``dest_low`` and ``dest_high``
   * - 62
     - ``priority``
     - 1 for the high-priority queue
   * - 61:60
     - reserved
     - Not checked and passed on unchanged
   * - 59:48
     - ``dest_low``
     - Four base-8 digits, digit k in bits 3k+2 to 3k of the field
   * - 47:36
     - ``dest_high``
     - Upper bound of the range, ignored for unicast
   * - 35:8
     - payload
     - Not interpreted
   * - 7:0
     - check
     - CRC-8 over bits 63:8

The check is CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), computed over bits 63:8 taken from
bit 63 first, with an initial value of 0, no reflection and no final inversion. A header of
``829C37A0ABCDEF09`` (hex) is a correct multicast header with ``dest_low`` 1234 and ``dest_high``
1572 (octal), and ``40C5000123456792`` is a correct high-priority unicast header to 0305.

Header checks
-------------

A cell fails its header check, and is discarded, in any of these cases:

1. The check field differs from the CRC of bits 63:8 (both modes).
2. ``multicast`` is 1 and ``dest_low`` is greater than ``dest_high`` as 12-bit numbers (both
   modes).
3. In routing mode only, ``multicast`` is 1 and the digits above the stage digit (digits k+1 to 3)
   differ between ``dest_low`` and ``dest_high``.

A discarded cell is written to its slot like any other, so that the write crossbar stays on its
schedule. Its slot is freed one edge after its staging edge (section Reference counts and slot
reuse), its credit returns, and a header error is counted. A discarded head is freed at its port's
staging phase whatever the state of the queues and the reservation, and it never sets a waiting
flag, so it never draws the token to its port. The mode and stage in force at the header check
decide the checks and the route of a cell.

Cell cycle
==========

A local phase counter t of three bits, in clk_core, divides time into cell cycles of eight clock
cycles. The phase of a cycle is the value of t during it. Every bank has one write port and one read
port, and the two crossbars rotate with the phase so that in every cycle each port reaches a
different bank:

- Port p writes bank (p + t) mod 8 in a cycle of phase t. Beat 0 of its cell goes to bank 0 in a
  cycle of phase (8 - p) mod 8 and beat k to bank k, k cycles later.
- Output o reads bank (o + t) mod 8 in a cycle of phase t. Beat 0 is read in a cycle of phase
  (8 - o) mod 8.

Every beat of a cell is at the same address of its bank, and that address is the slot number. A
cell can arrive in any phase, and its beats wait 0 to 7 cycles in the alignment buffer until bank 0
comes round, the way the skew compensation circuits of the report Design of a Gigabit ATM Switch
(section 3.1) bring arriving cells into phase with a timing reference common to the whole system.

The fabric distributes that reference as the slot marker ``ingress_slot``. A marker on the pins in
one cycle means that the cycle after the edge that captures it has phase 0. A marker loads the
counter only if the element has not started since a core reset, or if in the cycle in which the
marker is judged ``drained`` is 1, hold is set and no ``ingressN_valid`` was captured at the
marker's edge, because a phase jump with cells in flight would break both rotations (Sheki-SE
interface, section Slot marker, gives that cycle). Any other marker is ignored, and one at an edge
where t would not have become 0 anyway is counted as a slot error.

After a core reset the element has not started. The first marker sets the phase and starts it. If
no marker is captured before the 16th clk_core edge after the core reset synchronizer releases the
logic (the second clk_core edge after ``core_reset_n`` rises), the element starts at that 16th edge
with its free-running phase and counts one slot error. Credits are returned only once the element
has started.

Staging and select phases
-------------------------

Port p stages the head of its descriptor FIFO in cycles of phase (8 - p) mod 8 (its first staging
phase) and (12 - p) mod 8 (its second), never before the edge that writes the head's bank 0, except
a discard whose bank 0 write a cut cancelled. A staging takes effect at the edge that ends the
cycle, and a staged descriptor can be selected from the next cycle on. In a cycle of phase t the
ports at their first and second staging phases are (8 - t) mod 8 and (12 - t) mod 8, so at most two
descriptors are staged in any cycle.

Output o selects in the cycle of phase (8 - o) mod 8, so exactly one output selects in each cycle.
The select drives the read address of bank 0 combinationally, and beats 1 to 7 use the registered
slot. Each port and each output therefore runs the loop of allocate, enqueue, select and free once
per cell cycle, with at most two enqueues and one select in any cycle.

Pipeline and latency
====================

Latency is counted at the pins. Beat 0 is on the west pins in the cycle before edge 0, at which the
input register captures it. The specification's limit of 18 cycles is met when beat 0 is on the
east pins no later than the cycle after edge 17, so the egress register must load it by edge 17.
W is the edge at which bank 0 is written, S the edge at which the descriptor is staged and R the
edge at which bank 0 is read.

.. list-table:: Edges of one uncontended cell
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Step
   * - 0
     - Beat 0 in the input register at the west edge
   * - 1
     - Header check and route mask registered. The port already holds a prefetched free slot
   * - W
     - Bank 0 written from the input register or the alignment buffer through the write crossbar,
       with no register in between. W is 1 to 8, set by the arrival phase
   * - S
     - Descriptor staged. S = W when W is 2 to 8. When W is 1 the descriptor is not ready at
       edge 1, and S = 5 at the port's second staging phase
   * - R - 1
     - Candidate heads of the output registered, each the head that its queue has after this edge,
       or the descriptor staged at this edge when the queue is empty
   * - R - 1 to R
     - Select for the output from the candidate heads, driving bank 0's read address through two
       mux levels
   * - R
     - Bank 0 read, with R at the output's select phase and S + 1 <= R <= S + 8
   * - R + 1
     - Beat 0 in the egress register and on the east pins

With W from 2 to 8, R is at most W + 8 = 16. With W = 1, R is at most 13. The egress register
therefore loads beat 0 by edge 17 in every case, and the worst uncontended latency is 18 cycles at
the pins in both rate modes. The worst case is port 0 to output 0 with beat 0 captured so that the
next cycle has phase 1: bank 0 is written at edge 8, read at edge 16, and beat 0 leaves in the
cycle after edge 17. A cell is uncontended when it is staged at its first staging chance and, at
its select, the output's queues hold nothing ahead of it, the output has a downstream credit and
hold is clear.

No register can be added between the input register and the SRAM write pins, between the select
and the SRAM read address, or between the SRAM read pins and the egress register. The candidate
heads are prepared one cycle ahead, so they add no cycle. Beat k is
written at W + k and read at R + k with R > S >= W, so a cell is never read before it is written.

Slots and credits
=================

The buffer holds 128 slots and each input may hold at most its credit limit (0 to 16) of them, so
the eight inputs together never need more slots than exist. For each input p the slot manager
keeps two counts:

- ``held``, the cells of input p in the buffer, counted from their acceptance to the free of
  their slot.
- ``upstream``, the credits that the upstream neighbor holds for input p, counted up for each
  credit pulse sent and down for each cell that arrives with a credit.

A cell whose beat 0 arrives while ``upstream`` is 0 is a credit violation. It is dropped, nothing
is written, the violation is counted and no credit is returned. Every other cell is accepted, and
changes both counts at edge 1, the edge after the one that captures its beat 0.

Input p sends a credit pulse (one cycle high, at most one per cycle) while all of these hold:

- the element has started,
- ``held`` + ``upstream`` is less than the input's credit limit,
- the port holds a prefetched free slot, or ``upstream`` is at least 1.

A raise of the limit therefore returns exactly the difference. A lower limit holds back returns
until ``held`` + ``upstream`` fits it, and cells sent on credits that were given earlier are
accepted (with the one exception after two quick cuts described under Framing), as the flow control
of the report Design of a Gigabit ATM Switch (section 2) requires of a network without internal
loss. Several slots of one input can be freed in one cycle (one select and two discards at most).
Each free lowers ``held``, and the credits go out one per cycle afterwards.

Each port prefetches one free slot, and requests one only while ``upstream`` is at least 1, the sum
of ``held`` and ``upstream`` is less than the limit, or a cell owes its slot (see Framing). The
claim of an input on the buffer, ``held`` plus the larger of ``upstream`` and its prefetched slot (0
or 1), then never exceeds 16. The eight claims fit in the 128 slots, so a cell that arrives with a
credit always finds a slot. The allocator grants up to two slots per cycle, with a find-first from
the bottom and one from the top of the free bitmap, to the first and the last requester in an order
that starts one port later every cycle. A port is therefore served at the latest in the cycle in
which the order starts at it or at the next port, and a port that asks in seven consecutive cycles
is always served in one of them. It asks in every cycle from the one after it took its slot, a cut
included, unless the cut returns the slot to the port.

The credit resynchronization command of input p sets ``upstream`` to 0, and the port then returns
its limit less ``held`` by the rule above. It serves a link whose upstream element has just been
reset and holds no credit.

Reference counts and slot reuse
-------------------------------

The staging of a descriptor sets the reference count of its slot to the number of marked outputs (1
to 8). Each select lowers the count, and the select of the last copy frees the slot, as the buffer
control of the report Design of a Gigabit ATM Switch (section 3.2) returns a row only after every
selected output has taken the cell. The select is registered at the edge R that reads bank 0, the
count falls in the cycle after it, and the last copy sets the slot's bit in the free bitmap at edge
R + 1 and lowers ``held`` of the slot's input one edge later. The slot can be granted in the next
cycle, so a slot freed in one cell cycle is allocatable in the next, and its new cell writes bank 0
no earlier than edge R + 3. Writes and reads advance one bank per cycle, so a write never meets a
read of the same address. A discarded cell is freed, and ``held`` of its input lowered, at S + 1,
one edge after its staging edge. Where it wrote bank 0, S + 1 >= W + 1, and its own remaining writes
(edges W + 1 to W + 7) stay ahead of the next cell's writes to the slot for the same reason.

Downstream credits
------------------

Each output keeps a downstream credit count. It is 0 after a core reset, rises by one for each
egress credit pulse and falls by one for each select, and it never exceeds ``DOWNSTREAM_LIMIT``
(0 to 16, 16 after reset). In a cycle with both, the count becomes min(count + pulse - select,
limit). A select needs a count of at least 1. The cap lets a neighbor that returns its initial
credits after its own reset set the count right instead of adding to a stale one.

Queues, staging and order
=========================

Each output has two pointer queues, high and low priority, of ``QUEUE_DEPTH`` entries each.
``QUEUE_DEPTH`` is smaller than the 128 cells that can wait for one output, so a descriptor whose
queue is full waits in its port's descriptor FIFO. The FIFO has 16 entries, the most cells that one
input can hold, so it never overflows.

- A descriptor enters its port's FIFO at edge 1 and is staged only from the head, so the
  descriptors of one port are staged in the order in which their cells arrived.
- A head is staged only when every marked queue has room and none is reserved for another port.
  All copies of a multicast head are enqueued at the same edge.
- The two stagings of one cycle come from one port of 0 to 3 and one port of 4 to 7. The port of 0
  to 3 goes first. When they need more room in one queue than it has, the first stages and the
  second waits, and two stagings into one queue at the same edge are written in that order. Queues
  reserved by the token holder are closed to both unless one of them holds the token.
- The select takes the head of the high queue, or else the head of the low queue. A descriptor
  enqueued into an empty queue is at its head in the next cycle, through a bypass around the queue
  storage, so an empty queue adds no cycle to the latency.
- A select and the stagings of the same cycle do not interact. The select sees the queues as they
  were at the start of the cycle.

Cells of one input to one output with one priority leave in the order in which they arrived,
because each input's FIFO, each queue and the bypasses keep order. A high-priority cell may pass a
low-priority one of the same input, and cells of different inputs have no order between them.

Reservation token
-----------------

A port whose head cannot be staged (some marked queue is full or reserved by another port) sets a
waiting flag. One token passes in round-robin order among the waiting ports. While a port holds
the token, the marked queues of its head are reserved for it, and no other port may enqueue into
them. The token moves to the next waiting port in port order once the holder has staged its head
or is not waiting. A head in distribution mode reserves nothing, because it has no fixed queue.

A port's waiting flag is set or cleared at the edge that ends each of its staging phases, and is
cleared at the edge after a cycle in which its FIFO is empty. The token moves at the edge after a cycle in
which its holder's flag is clear and another port's flag is set, to the first such port after the
holder in port order, and otherwise stays where it is. A holder whose flag is clear reserves
nothing. A waiting holder keeps the reservation of the head that it waited with until its flag
clears, also when that head's cell is cut. If the cut removes the head from the FIFO, the flag
clears at the latest at the end of the cycle after the cut cycle, and if the cut leaves the head
as a discard, at the latest at the staging phase that frees it. The reservation of a new holder,
or of a holder whose flag was just set, closes the queues to the other ports from the cycle after
the one in which it appears, so the other ports' stagings of that one cycle still see the previous
reservation.

The reserved queues stay closed to every other port for as long as the holder waits. An output
without downstream credit can therefore hold back the other ports' cells of that priority to every
output of a waiting multicast head. Each queue gains one entry per cell cycle while its output has
credit and hold is clear, so a multicast head that needs several full queues is staged within a
bounded time instead of losing every freed entry to unicast cells. That bound holds only while
every output of the head has credit.

Routing and copy
================

``CONTROL.stage`` holds k, the digit of the destination that this element uses. The fabric's first
routing stage uses digit 3 and its last digit 0, as the routing stages of the Beneš network in the
report Design of a Gigabit ATM Switch (section 2.1) take successive base-8 digits of the output
number.

In routing mode a unicast cell goes to output digit_k(``dest_low``) with its header unchanged. A
multicast cell goes to every output j with digit_k(``dest_low``) <= j <= digit_k(``dest_high``),
since its higher digits agree by the third header check. This is the copy-range option of the same
section. Each copy leaves with its range narrowed to output j's subtree, as the broadcast banyan
network rewrites each replica's addresses to the half that it serves (Multicast ATM Switches:
Survey and Performance Evaluation, section 2.3.4):

- ``dest_low`` is kept for the copy to digit_k(``dest_low``). For any other j it is ``dest_low``
  with digit k set to j and the digits below k set to 0.
- ``dest_high`` is kept for the copy to digit_k(``dest_high``). For any other j it is ``dest_high``
  with digit k set to j and the digits below k set to 7.
- The check field is recomputed over the new bits 63:8. All other bits are unchanged.

.. list-table:: Copies of the multicast header 829C37A0ABCDEF09 at stage 2
   :header-rows: 1
   :widths: 12 22 22 44

   * - Output
     - ``dest_low``
     - ``dest_high``
     - Header leaving the output
   * - 2
     - 1234
     - 1277
     - ``829C2BF0ABCDEF51``
   * - 3
     - 1300
     - 1377
     - ``82C02FF0ABCDEFDD``
   * - 4
     - 1400
     - 1477
     - ``830033F0ABCDEF3C``
   * - 5
     - 1500
     - 1572
     - ``834037A0ABCDEF39``

In distribution mode every cell, multicast or not, goes as one unchanged copy to the output with the
fewest queued descriptors, counting both queues of each output as they stand at the start of the
staging cycle. Every descriptor staged at an earlier edge counts, and a select in the same cycle is
not yet subtracted. Ties go to the lowest output number. Of the two ports that stage in one cycle,
the port of 0 to 3 chooses first and the other counts its choice, so cells that arrive together
spread over the outputs. A cell whose chosen queue has no room waits and chooses again at its next
staging chance. Distribution in the first stages of the network balances the load on every internal
link (Design of a Gigabit ATM Switch, section 2.1). The third header check does not apply there,
because a wide range is split only in the routing stages.

Framing
=======

An ingress port is armed once it has seen valid low for at least one cycle after the element has
started. While not armed it ignores every beat, consumes no credit and counts nothing, so a link
that was mid-cell when a reset ended cannot be framed wrongly.

An armed port counts beats from 0 to 7 while valid is high. Eight consecutive valid beats make a
cell, and a ninth valid beat is beat 0 of the next cell. If valid falls after beat 0 and before beat
7, the cell is cut short. A frame error is counted and the beat count restarts at 0. The cut is
seen in the cycle after the edge that captures the missing beat, and the FIFO head can still be
staged before that cycle. A cut cell already staged is sent in full, and its beats after the cut
carry undefined data. A cut cell whose descriptor has not been staged is discarded, and its credit
returns. If its port has not yet been granted its next slot, the cut returns the cell's slot to the
port as its prefetched slot, and the descriptor leaves the FIFO at the edge that ends the cut
cycle. Otherwise the descriptor stays in the FIFO as a discarded one and is freed when it reaches
the head at a staging phase. A cut cancels a bank 0 write that has not begun, so such a discard
does not wait for its port's bank 0 phase. A cut is counted whatever other error the cell has.

A cell may start in the cycle after a cut, before the port has prefetched its next slot. Such a cell
is accepted and owes its slot. The previous cell took the port's slot at least eight cycles before
the new cell's bank 0 write, because its own write window opened at or after the take. The port has
asked for a slot in each of the seven cycles between, so the grant comes before that write. The slot
is bound to the cell's descriptor at the edge that ends the grant's cycle, and the descriptor is not
staged while the port still owes the slot, so the staged copy always carries the bound slot. A second
cell that starts while the port still owes a slot is dropped. Its credit is returned and it counts
as a frame error. No stimulus has reached that case, since the cut that ends an owing cell withdraws
it and clears the debt. The withdrawal removes the cell's descriptor from the tail of the FIFO and
lowers ``held`` at the edge that ends the cut cycle, and a slot granted at that edge stays with the
port as its prefetched slot.

``CELLS_IN`` counts a cell at its header check when it was accepted and its header passed, so a
cell cut short later stays counted there.

Hold, drain and the rate switch
===============================

``CONTROL.hold`` makes the element finish the cells that it is sending and start no new select.
Cells keep arriving and credits keep returning while hold is set, and the descriptor FIFOs keep
staging: a head whose queues have room is staged, and a discarded head is freed. A head whose
marked queue is full, or reserved by a waiting holder, waits, and so does every descriptor behind it
in its FIFO, a discarded one included. No queue empties under hold, so such a head is staged only
after another staging changes the least occupied output that a distribution-mode head picks, or
after the token moves on. Once staging is still, it waits until hold clears.

``STATUS.drained`` is a register. It is 1 in a cycle when all of these held in the cycle before:

- hold is set,
- every egress port is idle,
- every input owes no credit (``held`` + ``upstream`` is at least its limit),
- no ingress valid beat and no egress credit pulse is seen,
- the 15 cycles before it were quiet.

A beat or egress credit pulse is seen in the cycle after it is on the pins. Every cycle with an
``ingressN_valid`` high counts, whether or not the port is armed, so a link that stays high keeps
``drained`` at 0.

A cycle is quiet when hold is set in it, no ingress valid beat and no egress credit pulse is seen in
it, and staging was still in the cycle before it. Staging is still in a cycle when no descriptor is
in the lane registers (staged or discarded at the edge before), no FIFO head is held back (while
its cell's bank 0 write is pending, while its cell is being cut, or while it owes its slot), and
the token holder and its reserved queues are the same as in the cycle before. The staging condition
reaches the rate control through a register, because its terms come from every port and the
scheduler. ``drained`` therefore rises 18 cycles after the last cycle in which staging was not
still, 17 cycles after the last beat or egress credit pulse, and no earlier than 16 cycles after the
first cycle of hold.

Once ``drained`` is 1, the element sends no credit pulse upstream until hold is cleared, a beat
arrives on an ingress link, or software raises a credit limit or writes ``RESYNC``. A credit pulse
needs ``held`` + ``upstream`` below the limit, so it needs a free or a write of software. Selects
stop with hold, and the credit condition shows that the frees of the last selects have been
returned. A cut cell returns its credit within the quiet cycles, or after hold clears when its
descriptor stays in the FIFO behind a head that waits for a full or reserved queue. That leaves the
staging of a discarded head. With hold set and no beat, the inputs of every staging decision are the
FIFO heads, the fill levels of the queues, the occupancy order and the reservation, and none of them
changes in a still cycle. Every port meets a staging phase every four cycles, so the 15 quiet cycles
meet each port at least three times with the same inputs, and every head that is present was blocked
there. A blocked head sets its port's waiting flag at its first phase, so a holder that is not
waiting passes the token within the quiet cycles, which starts them again. After 15 quiet cycles the
holder waits, and keeps waiting while its head is blocked, so no input of a staging decision can
change before hold clears or a beat arrives. A credit that can only come after hold clears, that of
such a cut cell included, is safe, because every neighbor's clock runs again once the sequences of
``doc/integration.rst`` clear hold.

With hold set and the links quiet from cycle t0 (the later of the cycle in which hold is set and
that of the last beat or egress credit pulse), ``drained`` rises by t0 + 1,312 in every reachable
state:

- Hold-backs end by t0 + 8. A pending bank 0 write ends at the port's bank 0 phase, within eight
  cycles of acceptance, an owing cell gets its slot within seven cycles (section Slots and
  credits), and a cut lasts one cycle.
- Each descriptor is staged or discarded once, and the FIFOs hold at most 128 descriptors, one for
  each slot.
- While a staging is still to come, it follows the previous one within 10 cycles. A staging
  reaches the queues and the occupancy order at the next edge and the FIFO heads two edges after it,
  every port meets its next phase within four cycles and sets or clears its waiting flag, the token
  moves one edge later and its reservation closes the queues one cycle after that, and every port
  meets a phase of the new reservation within four more cycles. If no staging comes in these 10
  cycles, none comes before hold clears.
- After the last staging the token can still move, at the latest six cycles later, and ``drained``
  rises 18 cycles after that move.

The last staging is therefore at most at t0 + 8 + 128 x 10 = t0 + 1,288, and ``drained`` rises by
t0 + 1,288 + 24 = t0 + 1,312, which is 1.31 us at 1.0 GHz and 1.75 us at 750 MHz. With no head
held back and none that can be staged at t0, ``drained`` rises 16 to 23 cycles after t0. Cells can
stay in the buffer through a switch.

Release 1.0 counted 16 cycles of quiet links alone, whatever the staging and from before hold was
set, so its ``drained`` could rise while a discarded cell was still to be staged under hold. Its
credit then left up to 1,288 cycles after the links fell quiet, and the sequences of
``doc/integration.rst`` wait for it in a fabric that holds 1.0 elements.

A write to ``SWITCH`` is accepted only while hold and drained are both 1. An accepted write
latches the target rate in the clock mux, and ``STATUS.switch_pending`` is 1 until the mux reports
the new source active. A command for the rate already active is accepted and changes nothing. A
valid beat or egress credit pulse seen while a switch is pending counts one switch error for each
cycle in which any is seen. The fabric-wide sequence, which also stops the fabric's external
sources and sinks, is in ``doc/integration.rst``.

Clock mux
---------

``se_clock_mux`` has one ICG clock gate for each source, each with an enable from a two-flop
synchronizer in its own clock domain. The fast side requests its enable while the latched rate is
full and the slow enable is off, and the slow side while the rate is reduced and the fast enable is
off, so each side turns on only after it has seen the other side off through its own synchronizer.
An OR cell joins the two gated clocks, and a final test mux cell (an AO22 with an inverter, since
ASAP7 has no clock mux cell) passes ``scan_clk`` when ``test_mode`` is 1. The gates latch their
enables while their clock is low, so each gate passes only whole pulses, and clk_core has no high
or low phase shorter than the half period of the faster clock (500 ps). The gates' test enables are
tied off, because opening both at once would OR the two clocks.

A switch takes, from the clk_core edge that latches the command:

- up to three cycles of the old clock for its gate to close (two synchronizer edges and the gate
  latch),
- up to four cycles of the new clock for its gate to open (two synchronizer edges, the latch and the
  first whole pulse),
- two cycles of the new clk_core for the active rate to be seen in clk_core.

That is about 11 ns from full to reduced rate and 10 ns back, or at most 9 slow-clock cycles,
within the specification's 16.

Clocking
========

Four clocks enter on the north edge. clk_core is generated at the mux output in every mode, with
that mode's source as master.

.. list-table:: Clocks and modes
   :header-rows: 1
   :widths: 18 16 66

   * - Clock
     - Period
     - Use
   * - ``clk_fast``
     - 1.0 ns
     - Source of clk_core in mode ``full``, and the fast side of the mux
   * - ``clk_slow``
     - 1.3333 ns
     - Source of clk_core in mode ``reduced``, and the slow side of the mux
   * - ``apb_clk``
     - 10 ns
     - APB slave and its side of the bridge, in every mode
   * - ``scan_clk``
     - 10 ns
     - Source of clk_core in mode ``shift`` only, through the test mux
   * - ``clk_core``
     - that of its source
     - Every datapath and control register, clock gate and SRAM clock pin

The mux, its synchronizers and the clock pins sit at the middle of the north edge, with SLVT cells
in the clock path. One tree is built from the mux output to every clk_core sink, so the skew is the
same in both rate modes. The clock gate, OR cell and test mux take about 95 ps in SLVT (about 150 ps
in RVT), so the tree is built for 325 ps from the mux output, and the specification's limits of 350
ps from the mux and 420 ps from the pins both hold. Where the port clock gates sit differs between
releases (section Port clock gates). Port registers stand at the pins and within 30 ps of the mean
clock arrival, because port budgets count from the mean arrival at the registers. Two trial trees on
the placed design gave 37 to 54 ps of skew and 274 to 434 ps from the clock pins, so the limit of
420 ps from the pins, and with it the delay of the mux path, is the figure to watch.

Port clock gates
----------------

Each ingress and each egress port has one clock gate (``u_gate``, section Scan and clock gating),
16 in all unless a port is split as below. The layout sizes them to ICGx4 in SLVT and keeps that
size through the clock tree.

Releases 1.0 and 1.1 hang the gates at the first branch level. Each gate is on the net of the root
buffer beside the mux and drives a trunk of its own along the north band to its port's registers.
The ungated registers hang below one top buffer on the same net, and delay buffers below the early
branches keep skew within 80 ps. Both releases keep this tree, so that their layouts rebuild
unchanged.

Releases 1.2 and 1.3 place each gate beside its own registers, as the last level of the tree that
is shared with other registers:

- The gate stands at the mean position of the registers that it gates and drives only them, through
  a tree of its own. No ungated sink and no register of another port hangs below it.
- One gate serves a port whose gated registers all lie within 50 um of it, counted as half the width
  plus half the height of their box, which is the reach of a square of 50 um. In the layout of
  release 1.3 every port fits: the ingress ports' 512 gated registers span 26 to 39 um by 17 to 23
  um, and the egress ports' 64 span 7 to 54 um by 8 to 14 um, a reach of 32 um at most. The clock
  tree stage stops on a port that does not fit and never clones a gate by itself. Such a port would
  be split by function, its input register on one gate and its alignment buffer on a second
  ``se_clock_gate`` with the same enable and test enable, as an RTL patch in ``eco/`` with its own
  equivalence run, so that synthesis, scan and equivalence see two gates like any other. The port
  then has two gates, and the count rises above 16.
- The tree below each gate is built first. The gate then joins the one tree from the mux output as a
  sink whose latency is the gate's own delay and that of its tree, so its branch ends where the clock
  comes that much ahead of the ungated registers around it. A gated branch whose registers come 7 ps
  or more before the ungated ones gets a delay buffer (BUFx4f) right below its gate, one a round.
  No buffer can take delay out of a branch, so a gated branch may come up to 20 ps after the
  ungated registers at the clock tree stage, a quarter of the skew limit, and a later one stops the
  stage.
- The leaves of the tree may let the clock slew at the registers rise to 60 ps at SS, about 37 ps at
  TT, where sign-off allows 60 ps. Fewer and smaller leaf buffers then drive the registers.

.. list-table:: Budgets with the gates beside their registers (release 1.2)
   :header-rows: 1
   :widths: 22 78

   * - Budget
     - Rule
   * - Insertion
     - The gate's delay lies inside its branch, and the branch above the gate is shorter by the
       latency below it. Gated and ungated registers therefore take the same insertion delay, and
       the limits of 350 ps from the mux and 420 ps from the pins are spent as in a tree without
       gates. The limits hold with the 5% late derate, so the mux path and the tree have 400 ps
       from the pins at SS before it.
   * - Skew
     - Every gated branch comes between 7 ps before and 20 ps after the ungated registers at the
       clock tree stage, and skew is held to 80 ps over every clk_core register and SRAM clock pin in
       both rate modes at SS and FF.
   * - Enable
     - The gate latches its enable while its clock is low and needs it settled before its own clock
       rises. That edge comes the gate's own delay and its tree's latency before its registers' edge,
       54 to 92 ps at SS in the layout of release 1.2 (a delay buffer below the gate would add its
       own), against about 180 ps at the first branch level, so the enable path has more time than
       in release 1.1. The hold check of the enable is against the gate's early edge, which the later
       clock of the launching register helps.
   * - Test enable
     - ``scan_enable`` holds every gate open in mode ``shift``, whatever the port enables, so the
       chains shift through the gated registers. It is static in each mode and held by case
       analysis in sign-off; the flow leaves it free, so its paths to the gates are timed too.
   * - Rate switch
     - A gate passes only whole pulses of its clock, because it latches its enable while the clock
       is low. A gate that closes during a switch cannot make a phase shorter than those at the mux
       output, which stay at 500 ps or more (section Clock mux), wherever the gate sits in the tree.
   * - Port registers
     - The registers behind an ingress gate that take the data pins join the tree at the same mean
       arrival as the ungated valid and framing registers, so every port register stays within 30 ps
       of the mean, inside sign-off's 5% of the period (50 ps full rate, 67 ps reduced rate).

Releases 1.2 and 1.3 must draw at least 20% less clock-tree power than release 1.1 in the sustained
workload and 15% less with idle ports. The clock-tree power is that of every cell from the mux output
to the registers at TT and full rate on the extracted layout, with the clock switching at its full
rate at the mux output and each gate's output at the duty of its enable in the RTL runs. ``make
r13-clock-power`` measures the 1.3 layout and compares it with the figures of the 1.1 layout in
``tests/cases/clock_power_release_1_1.tsv``. In sign-off's own workload, ``clock_power_mw`` and
``power_mw`` must each come at least 1.0 mW below those of release 1.1.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Crossing
     - Scheme
     - Reason the timing exception is safe
   * - APB request into clk_core
     - four-phase request through ``se_sync``
     - The APB master holds address, data and write stable until ``apb_pready``, so the core samples
       them at least two edges after they settle
   * - Acknowledge, read data and error into apb_clk
     - acknowledge through ``se_sync``
     - The core holds read data and error until the request falls
   * - Core reset into apb_clk
     - ``se_reset_sync``
     - Asserted asynchronously, released on two apb_clk edges
   * - Latched rate into clk_fast and clk_slow
     - ``se_sync`` per side, cross-coupled
     - The rate register changes only while the element is drained, and each side acts on the
       other's enable only after two edges
   * - Slow enable into clk_core
     - ``se_sync``
     - Status only, read as ``STATUS.active_rate``

Each data path of a crossing is bounded by a maximum delay of 1.0 ns without clock latency, and its
hold check is removed, with the reason written beside the constraint.

Resets
======

``core_reset_n`` resets the clk_core logic and ``apb_reset_n`` the APB slave and its side of the
bridge. Both are asynchronous and active low. Each reset synchronizer asserts at once and releases
on the second edge of its clock, and ``test_mode`` holds it released. Only the reset synchronizers
and the mux control flops have an asynchronous clear. Every other flop has a synchronous reset from
a synchronized reset, or none, because ASAP7 has no scan flop with an asynchronous reset.

.. list-table:: What a reset does
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect
   * - ``core_reset_n`` alone
     - Buffered cells and queues are discarded, configuration returns to its defaults, counters
       clear, downstream credit counts and upstream counts are 0, and the element waits for a
       marker before it starts. No credit pulse and no egress valid is driven while in reset, and
       an egress port stops at once in the middle of a cell. APB accesses answer with PSLVERR.
       The clock mux keeps the active rate, because the neighbors stay at that rate. A lone
       core reset does not cancel an accepted switch. The mux completes it, and the element
       leaves reset at the target rate.
   * - ``apb_reset_n`` alone
     - Only the APB slave and its bridge state reset. The core keeps running with its
       configuration, and no APB transfer completes until the slave is out of reset, except one
       whose answer is already on the pins when the reset falls.
   * - Both (power-on)
     - As both of the above, and the clock mux also returns to full rate. Its reset turns both
       gates off, and the fast side is enabled through the normal handshake, so no short phase
       appears. The mux takes its power-on reset from an OR of the two pins, so the
       two must never be low together outside a power-on (Sheki-SE integration notes, section
       Resets).

No port accepts a transfer while the logic behind it is in reset. A neighbor's cell that meets an
ingress port in reset is lost, and the lone-reset sequence in ``doc/integration.rst`` holds the
neighbors so that none is sent. While ``core_reset_n`` is low clk_core keeps running (after power-on
it starts when the mux enables the fast side), so the synchronous resets take effect. The bank read
and write enables are held low while the synchronized core reset is asserted, because the registers
that drive them clear only at the first reset edge, and a read and a write of one undefined address
must not meet before it.

Scan and clock gating
=====================

All flops are scanned in 16 chains, with ``scan_clk`` reaching clk_core through the mux test input
in mode ``shift``. Chains 0 to 14 hold the clk_core flops, about 980 each, cut into 15 strips from
west to east. Each chain runs south in the west half of its strip and back north in the east half,
so both of its ends are near its pins on the north edge. Chain 15 holds the 62 APB-domain flops and
shifts on ``apb_clk``. The mux control flops and the reset synchronizer flops are left
out, because they must reset and hold while clk_core is stopped and they set the clock that scan
itself uses.

The clock gates (``se_clock_gate`` on ICGx1_ASAP7_75t_R, test enable on ``scan_enable``) stop each
ingress port's input register and alignment buffer while valid is low on its pin and the buffer is
empty, and each egress data register while its port is idle. Their place in the clock tree is given
in section Port clock gates. Valid and framing state are never
gated. The bank read and write enables are held low while ``scan_enable`` is 1, so that a shift
never reads or writes the banks with the shifting register contents.

Floorplan
=========

The floorplan script derives the outline from the synthesized netlist, so the figures below, from
the synthesis at ``QUEUE_DEPTH`` 16, follow each new netlist.

.. list-table:: Area at the floorplan
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - About 73,000 standard cells, 14,000 of them flops
     - 9,808 um2
   * - Eight macros of 8.36 by 33.6 um
     - 2,247 um2
   * - Cells and macros
     - 12,055 um2

At the starting utilization of 53% the core needs 12,055 / 0.53 = 22,745 um2. With the required
aspect of 1.3:1, longer east-west, the width is the square root of 22,745 x 1.3, or 172.0 um, and
the height 132.3 um. Rounded up to whole sites (0.054 um) and an even number of rows (0.27 um), the
core is 171.99 by 132.30 um (3,185 sites by 490 rows, 22,754 um2, 53.0%). The die adds a margin of
2.16 um (eight rows) on each side and measures 176.31 by 136.62 um. With taps, port buffers and
repair buffers the layout holds about 82,000 placed instances. The scan swap after the
floorplan replaces each flop (DFFHQNx1, 0.2916 um2) by a scan flop (SDFHx1, 0.3645 um2), and with
the buffers of global placement the utilization reaches 59%, and 60% after timing repair.

The macros have their pins on one long edge, on M4, and obstruct M1 to M4. They stand in the middle
of the core in two rows of two pairs. In each pair the left macro is flipped (MY) and the right one
unflipped (R0), so both face a shared pin channel of 10 um between them, which holds the read
address muxes and the hold buffers. The pairs are 1.7 um apart, back to back with no rows between
them, and the rows 10.8 um, before the macros are snapped to the site and track grids (11.8 um
after). Every macro has a halo of 1.08 um. The array is 2 x 26.7 + 1.7 = 55.2 um wide and
2 x 33.6 + 10.8 = 78.0 um tall. Centred, it leaves west and east bands 58.4 um wide and north and
south bands about 28 um tall.

The gap between the rows is the only M2 and M4 lane from the west band into the pin channels, so a
soft placement blockage keeps the global placer out of it and leaves its tracks to the crossbar
wires. With a gap of 6.5 um and no blockage, six gcell edges at its west mouth overflowed by one
track each at global route.

A macro pin is 24 nm square, and the pins stand 144 nm apart in one column. Where that column lies
on an M5 track, every pin takes its via straight up onto the same track, and the column cannot be
routed. With the macros on the 0.432 um site and M5 grid, the flipped macros' pins fall 32 nm past
a track and route clean. The unflipped macros are moved 16 nm east of the grid, so that their pins
fall 16 nm before a track, the mirror image.

::

                   north: clock pins and mux, APB, scan, resets
    +------------+-------------------------------------------+------------+
    | ingress 0  |  slot manager, rate control, registers    | egress 0   |
    |    ...     |  [MY b0 | ch | R0 b1]  [MY b2 | ch | R0 b3] |    ...     |
    | alignment  |  [MY b4 | ch | R0 b5]  [MY b6 | ch | R0 b7] | read xbar  |
    | write xbar |  output scheduler and its queues          | rewrite    |
    | ingress 7  |                                           | egress 7   |
    +------------+-------------------------------------------+------------+

.. list-table:: Placement of the units (each synthesized alone at ``QUEUE_DEPTH`` 16, section Size)
   :header-rows: 1
   :widths: 40 12 12 36

   * - Unit
     - Cells
     - Flops
     - Region
   * - Ingress ports with their descriptor FIFOs and route units
     - 24,850
     - 7,488
     - West band, ports in order from north to south
   * - Write and read crossbars
     - 4,762
     - 184
     - West band (write) and east band (read), beside the array
   * - Egress ports
     - 3,234
     - 640
     - East band, ports in order from north to south
   * - Output scheduler with its queues
     - 13,260
     - 2,523
     - South band and the south of the east band
   * - Slot manager
     - 12,608
     - 2,224
     - North band
   * - Registers, counters and bridge
     - 9,207
     - 1,718
     - North band and the north of the east band

The ingress ports hold half of the flops, mostly in their alignment buffers (4,096) and descriptor
FIFOs (3,048), and fill the west band. The east band has room to spare, so the queues of the
output scheduler spread into it next to the egress ports that read them.

Pins
----

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 14 12 10 64

   * - Edge
     - Pins
     - Layer
     - Contents
   * - West
     - 529
     - M4
     - 8 x 64 data, 8 valid, 8 credit, 1 slot marker
   * - East
     - 528
     - M4
     - 8 x 64 data, 8 valid, 8 credit
   * - North
     - 128
     - M5
     - 54 APB inputs, 34 APB outputs, 4 clocks, 2 resets, 32 scan data, scan enable, test mode

The west pins are spread evenly over the 132 um of the core's height, 0.250 um apart or five M4
tracks (48 nm pitch) each, in port order from north to south with the slot marker at the north
end. The east edge is laid out the same way. On the north edge the clock pins, the core reset and
the test mode pin stand at the middle above the mux, 1.92 um apart. The APB inputs, APB reset and
the pins of scan chain 15 are to their west and the APB outputs and scan enable to their east, 0.48
um apart. The scan pins of chains 0 to 14 stand in pairs above the middle of their chains' strips.

Wire crossings
--------------

Every bank meets every port in each cycle, so 512 bits of write data cross from the west band into
the array and 512 bits of read data cross out to the east band. Over the macros M6 is the only
horizontal signal layer. A macro row is 33.6 um tall and has 525 M6 tracks (64 nm pitch), of which
the M6 straps take about 70, leaving about 450. The busiest point is the west macro of each row,
which the write data of both pairs in the row crosses (256 bits and about 16 address and enable
wires, 60% of the free tracks), and by symmetry the east macro of each row for the read data. The
bands north and south of the array and the gap between the rows take whatever does not cross the
macros.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Layer
     - Pitch
     - Use
   * - M1, M2
     - 0.27 um
     - Rails along the standard-cell rows
   * - M5
     - 2.7 um
     - Vertical straps; over each macro three pairs 2.4 um apart with the middle pair at its centre,
       which also join its M4 supply bars
   * - M6
     - 5.4 um
     - Horizontal straps
   * - M7
     - 5.4 um
     - Vertical straps that join M6 to M8, since M6 and M8 are both horizontal
   * - M8
     - 5.4 um
     - Horizontal straps 1.6 um wide; M8 carries no signals
   * - M9
     - 21.6 um
     - Vertical straps, which are the block's supply pins

Signals stay on M2 to M7. The macros' own M5 straps stand 1.36 um clear of both long edges, and
the core straps keep out of the macro halo, so that both pin columns have the same room for their
vias. A macro's 3 mW is drawn at its centre, through M4 supply bars 96 nm wide, so the middle pair
of straps stands there. The M7 and M8 pitches were first 21.6 um. A static drop estimate on the
placed design then found the top row of cells and the pin channels above 2%, and the pitches went to
10.8 and 16.2 um. With the sign-off workload (100 mW, a quarter of it in the banks) the drop was
still 2.3% at the bank centres, because a 0.544 um M7 strap carried each bank's current up to 8 um
to the nearest M8 strap, and both pitches went to 5.4 um (``runs/power-grid-feed.rst``).

The static IR drop limit of 2% per rail is the block's own, measured from its M9 supply pins, fed
along their whole length, with 3 mW in each SRAM and the workload's power in the cells; sign-off
takes it against the typical supply of 0.7 V. The chip's grid adds its own drop to the block's pins,
and ``doc/integration.rst`` states the feed that the block assumes.

Timing budgets at SS
====================

Budgets are for mode ``full`` (1,000 ps, 30 ps setup uncertainty) at SS, 0.63 V and 100 C, which
binds every internal path. Cells, macros and nets carry a 5% derate, early and late. Mode
``reduced`` has 1,333 ps with 40 ps of uncertainty. Hold is checked at FF as well. The SRAM macro
has a typical view only, so every figure on an SRAM path is an estimate, taken from the scaled views
below.

Register file views
-------------------

The kit gives ``fakeregfile_128x64`` one view, at TT: 218 ps from either clock to read data, 50 ps
of setup and 50 ps of hold at every input. The kit's own cells move far more than a 10% derate
between corners, so the layout and sign-off time the banks with views at SS and FF made from the
typical one. ``scripts/sram_views.py`` reads four reference cells of the kit at TT, SS and FF, a flop
and a buffer in RVT and in the kit's SRAM threshold, and takes for each quantity the ratio of its
value at the corner to its value at TT. Delays and transitions are read at the middle of their
tables (40 ps input transition, 5.76 fF), setup and hold at their largest entry.

.. list-table:: Ratios of the reference cells to TT (``scripts/sram_views.py``, build/views/factors.txt)
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Cell
     - Delay SS
     - Delay FF
     - Transition SS
     - Transition FF
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - DFFHQNx1_ASAP7_75t_R (clock to QN)
     - 1.476
     - 0.714
     - 1.570
     - 0.705
     - 1.418
     - 0.784
     - 1.387
     - 0.635
   * - DFFHQNx1_ASAP7_75t_SRAM
     - 1.538
     - 0.694
     - 1.656
     - 0.668
     - 1.320
     - 0.647
     - 1.314
     - 0.679
   * - BUFx2_ASAP7_75t_R
     - 1.412
     - 0.734
     - 1.550
     - 0.713
     -
     -
     -
     -
   * - BUFx2_ASAP7_75t_SRAM
     - 1.469
     - 0.720
     - 1.643
     - 0.674
     -
     -
     -
     -
   * - **Factor used**
     - **1.538**
     - **0.694**
     - **1.656**
     - **0.668**
     - **1.418**
     - **0.784**
     - **1.387**
     - **0.679**

Each factor is the pessimistic one of the four cells: the largest delay and transition ratio at SS,
the smallest at FF, where short delays threaten hold, and the largest setup and hold ratio at both
corners, since a longer constraint is the pessimistic side of either check. The SRAM threshold sets
most of them, which suits a register file built from bit cells. The read then takes 335 ps at SS
and 151 ps at FF, setup is 71 ps at SS and hold 34 ps at FF, each with the 5% derate on top. The
views are generated into ``build/views`` by ``make views`` and read by synthesis, every layout stage
and sign-off (``[[macro]]`` gives a view per corner role); the kit file itself is read and never
copied. TT keeps the kit's view. Every bank figure stays an estimate, because the factors come from
small cells and not from a characterized register file.

.. list-table:: Internal paths (ps)
   :header-rows: 1
   :widths: 38 46 16

   * - Path
     - Allocation
     - Total
   * - SRAM read to egress register
     - read 352 (estimate, the SS view's 335 with the 5% derate), read crossbar 100, rewrite and check update
       250, wire 60, setup 30, uncertainty 30
     - 822
   * - Input register or alignment buffer to SRAM write pins
     - clock to output 60, alignment select 40, write crossbar 100, up to 160 um of buffered wire
       200, SRAM setup 74 (estimate), uncertainty 30
     - 504
   * - Queue heads through the select to the bank 0 read address
     - clock to output 60, queue head (QUEUE_DEPTH to 1) 150, priority and credit 60, rotation mux
       80, wire 80, SRAM setup 74 (estimate), uncertainty 30
     - 534
   * - Descriptor FIFO head through the room, reservation and precedence checks to the queue write
     - clock to output 60, room and reservation of the marked queues 200, precedence of the two
       stagings 100, queue write enable and data 120, setup 30, uncertainty 30
     - 540
   * - Select to reference count and free bitmap
     - clock to output 60, slot decode 80, decrement and zero test 120, bitmap 40, setup 30,
       uncertainty 30
     - 360
   * - Free bitmap to granted slot
     - clock to output 60, find-first over 128 bits from both ends 250, grant 100, setup 30,
       uncertainty 30
     - 470

.. list-table:: Ports and clock (ps, full rate)
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Budget
   * - West pin to input register
     - 600 (input delay 40%)
   * - Ingress credit register to west pin
     - 550 (output delay 45%)
   * - Egress register to east pin
     - 500 (output delay 50%)
   * - East credit pin to register
     - 550 (input delay 45%)
   * - APB pins
     - 5,000 each way (50% of apb_clk)
   * - Clock pin to mux output
     - 95
   * - Mux output to registers
     - 325

Port budgets count from the mean clock arrival at the port registers.

Synthesis, the layout and sign-off time the read at the SS view's 335 ps. Timed against it, the
layout built for the older 240 ps missed the read path by 54 ps, and the same RTL synthesized and
placed against the SS view meets it with about 50 ps to spare (run record Register file views at
SS and FF). It stays the path to watch, since its figure is an estimate.

Size
====

The plan's first estimate put the element at about 34,000 synthesized cells, 13,800 of them flops,
and about 50,000 placed instances, in a core of about 155 by 120 um. Synthesis of the whole design
at ``QUEUE_DEPTH`` 16 for the first full pass gave 74,285 cells, of them 14,809 flops and the
eight banks, and its final layout holds 83,232 placed logic cells. These figures are the planned
size from here on. They stay under the specification's ceiling of 100,000 cells, and the outline
that follows from them is derived under Floorplan.

The flops came out 7% over the estimate and the cells more than twice. Most of the difference comes
from the kit, in three ways that reach every unit:

- Its flops have only an inverted output (DFFHQN), and synthesis keeps every register with its
  stored value for the scan swap and the proofs, so nearly every flop is followed by an inverter.
  The units hold 15,523 inverters for their 14,809 flops.
- It has no flop with an enable or a synchronous clear, so every register that can hold its value
  has a multiplexer in front of it, mostly one AO32 cell a bit.
- It has no multiplexer cell, so multiplexers are built of AND-OR cells, about four cells a bit for
  eight inputs and more for wider ones.

The estimate comes to about 2.5 cells a flop, which leaves no room for these. The table gives each
unit synthesized alone with the project's synthesis script, libraries and cell bars, the top set to
the unit and its clock ports at the full-rate period. ``make -f Makefile -f tools/synth_units.mk
synth-units`` repeats the runs and prints the table's figures, which come from such a run on the
frozen RTL. The constraints of the whole design and the register file views do not change them.

.. list-table:: Synthesized size by unit at ``QUEUE_DEPTH`` 16
   :header-rows: 1
   :widths: 28 9 9 9 45

   * - Unit
     - Flops
     - Cells
     - Cells a flop
     - Cause of the difference from the estimate
   * - Input registers, alignment buffers, framing and credit acceptance (8 ports)
     - 4,440
     - 11,002
     - 2.5
     - None. The input register and the alignment buffer stand behind the port's clock gate, so
       they need no load multiplexer.
   * - Descriptor FIFOs (8 of 16 entries)
     - 3,048
     - 12,272
     - 4.0
     - Each stored bit of the 16 entries has its load multiplexer, and the registered head
       reads the 16 entries through AND-OR trees.
   * - Routing and header checks (8)
     - 0
     - 1,576
     -
     - Logic without flops (the CRC-8 over 56 bits, digit compares and the range mask), which an
       estimate by flops leaves out.
   * - Write crossbar
     - 64
     - 2,448
     - 38
     - 576 bits of eight-input multiplexer (data, address and enable of each bank).
   * - Read crossbar
     - 120
     - 2,314
     - 19
     - 512 bits of eight-input multiplexer from the banks to the outputs, and the rotation of the
       read addresses.
   * - Cell buffer
     - 0
     - 27
     -
     - The eight banks and the gating of their enables.
   * - Egress ports (8)
     - 640
     - 3,234
     - 5.1
     - Range narrowing and the check update of beat 0 in each port.
   * - Pointer queues (16 of 16 entries)
     - 2,144
     - 9,760
     - 4.6
     - Two writes a cycle, so each stored bit chooses among two write values and its own, and the
       head is read out of 16 entries.
   * - Rest of the output scheduler (staging lanes, occupancy rank, select, downstream credits)
     - 379
     - 3,500
     - 9.2
     - The occupancy rank alone takes 1,852 cells, since it compares the queue counts of every
       pair of outputs.
   * - Slot manager
     - 2,224
     - 12,608
     - 5.7
     - 16 bits of state for each of 128 slots, written from two staging lanes and read at three
       slot numbers in each cycle through 128-input AND-OR trees, and the allocator's search of the
       free map from both ends.
   * - APB registers, counters and bridge
     - 1,718
     - 9,207
     - 5.4
     - 42 saturating counters of 32 bits (table below).
   * - Clock mux, core reset, cell phase and rate control
     - 32
     - 124
     - 3.9
     - None worth noting.
   * - Sum of the units
     - 14,809
     - 68,072
     - 4.6
     -
   * - Whole design, synthesized at once
     - 14,809
     - 74,285
     - 5.0
     -
   * - First estimate
     - 13,800
     - 34,000
     - 2.5
     -

The specification counts, at each input, accepted cells, header errors, credit violations and frame
errors, at each output the cells sent, and slot errors and switch errors once, which makes 42
counters of 32 bits. The first estimate listed the same counters without the frame errors. Each
counter runs as two 16-bit halves with a carry flag and a full flag, behind a registered event and
a registered clear, so it takes 36 flops and about 180 cells. A count bit costs its flop and
inverter, an AO32 that holds, counts or clears it, part of the incrementer and a share of the two
saturation compares (the low half against 0xFFFE and the whole count against 0xFFFF_FFFE). The
split below comes from two further syntheses of modified copies of the unit outside the
repository, one without the counters' read, which takes the counters with it, and one with every
counter brought out to a port in place of the read multiplexer.

.. list-table:: APB registers by part
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Flops
     - Cells
   * - 42 counters with their flags, event and clear registers
     - 1,519
     - about 7,700
   * - Read multiplexer of the counters (42 words of 32 bits)
     - 0
     - about 730
   * - Bridge, decode, configuration, commands and response
     - 199
     - 775
   * - APB registers
     - 1,718
     - 9,207

Synthesized alone, the units add up to 68,072 cells, 8% fewer than the 74,285 of the whole design,
with the same 14,809 flops. The difference is in the mapping of the logic, not in what is kept. The
whole design comes out in more and narrower cells (about 2,100 more AO21, 3,200 more OA21, OA22 and
OAI22 and 1,900 more inverters, and 5,000 fewer AO331, AO332 and NOR2), for 4% more area. Timing
pressure does not explain it, since the whole design synthesized with clk_fast at 1,500 ps in place
of 1,000 ps comes out only 75 cells smaller, and other mapping seeds move it by 0.2%. In the design
the units read their inputs from the flops and logic of other units, where alone they read ports.
The table therefore gives each unit's share, and the synthesis of the whole design the total. With
the register files' scaled slow view and the constraints that go with it, the whole design now
synthesizes to 74,102 cells.

Layout adds buffers to the 74,277 synthesized logic cells (74,285 less the eight banks), and the
timing repair remaps part of the logic. The final layout of the first full pass holds:

.. list-table:: Placed logic cells of the first full pass
   :header-rows: 1
   :widths: 70 30

   * - Cells
     - Count
   * - From synthesis, part of them remapped by the repair
     - 74,134
   * - Hold buffers
     - 3,668
   * - Setup, slew and capacitance repair buffers and inverters
     - 3,329
   * - Port buffers
     - 1,152
   * - Tie cells, 512 of them holding the banks' write masks high
     - 526
   * - Clock tree buffers
     - 423
   * - Placed logic cells
     - 83,232

Taps, fill and decoupling cells come on top and are not logic.

Sizing parameter
================

``QUEUE_DEPTH`` sets the entries in each of the 16 pointer queues. It moves the size more than any
other choice and does not limit throughput, since a full queue only makes descriptors wait in their
FIFOs. The plan was 32 entries, and any value from 16 to 40 is allowed.

.. list-table:: Trial synthesis at SS
   :header-rows: 1
   :widths: 30 35 35

   * - ``QUEUE_DEPTH``
     - Cells
     - Flops
   * - 32
     - 73,644
     - 15,012
   * - 16
     - 65,438
     - 13,188
   * - 16, later RTL
     - 74,289
     - 14,808

Each entry costs about 114 flops (16 queues of a 7-bit slot pointer) and 510 cells. No value in the
allowed range comes near the first estimate of 50,000 placed instances. The smallest, 16, gives the
planned size of section Size.

**Chosen value:** ``QUEUE_DEPTH`` = 16, the default of the RTL, chosen after trial synthesis.

RTL freeze
==========

The RTL was frozen at commit a6edc74, whose change to the APB drain state answered the four-state
simulation of the first routed netlist. Any later change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit.

One such change followed, for the owed-slot faults that the testbench run ``owed_slot`` found (design
review row C5, ``runs/owed-slot-fix.rst``). It changes the slot request during a cut and holds back
the staging of a cell that owes its slot, and nothing else. No release had been made, and the flow
rebuilds the layout from the RTL in about ten minutes, so the layout was rebuilt from the changed RTL
inside the frozen outline and signed off again as a whole, rather than patched by an ECO on the routed
database. A change after a release is made as an ECO, with the RTL change as a patch in ``eco/``.

Release 1.1 is such an ECO on the final database of release 1.0. Its patch changes ``drained`` as
section Hold, drain and the rate switch describes, for the late credit that the review of the
sequences and the rate-switch test without its wait found, and sets ``ID`` to 0x5345_0002
(``runs/release-1.1.rst``). The committed RTL stays that of 1.0.

Protocol models
===============

The credit, staging and reservation rules were model-checked before their RTL was written. The
models, what they check and what they leave out are described in ``doc/protocol.rst``. Two of their
results are part of this specification. Order is kept per input, output and priority, and a link
that runs below the default credit limit needs a credit resynchronization of the reset element's own
inputs after a lone reset, which the sequences in ``doc/integration.rst`` include.
