==================
Sheki-SE interface
==================

Sheki-SE meets its upstream neighbors through eight ingress links and a slot marker on the west
edge, its downstream neighbors through eight egress links on the east edge, and software through
an APB4 register port on the north edge, beside the clock, reset and scan pins. The cell format,
the header checks and the timing of the cell cycle are specified in ``doc/plan.rst``.

Ports
=====

Budgets are input or output delays as a share of the period of the clock named, counted from the
mean clock arrival at the port registers. The figures in parentheses are for full and reduced rate.

.. list-table::
   :header-rows: 1
   :widths: 27 7 6 11 28 21

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Edge and layer
   * - ``clk_fast``
     - 1
     - in
     - clock
     - 1.0 GHz source
     - north, M5
   * - ``clk_slow``
     - 1
     - in
     - clock
     - 750 MHz source
     - north, M5
   * - ``apb_clk``
     - 1
     - in
     - clock
     - 100 MHz
     - north, M5
   * - ``scan_clk``
     - 1
     - in
     - clock
     - 100 MHz, mode ``shift`` only
     - north, M5
   * - ``core_reset_n``
     - 1
     - in
     - none
     - asynchronous, active low
     - north, M5
   * - ``apb_reset_n``
     - 1
     - in
     - none
     - asynchronous, active low
     - north, M5
   * - ``test_mode``
     - 1
     - in
     - none
     - static, 1 in mode ``shift``
     - north, M5
   * - ``scan_enable``
     - 1
     - in
     - none
     - static, 1 in mode ``shift``
     - north, M5
   * - ``scan_in``
     - 16
     - in
     - scan_clk, apb_clk
     - input 50% in ``shift``
     - north, M5
   * - ``scan_out``
     - 16
     - out
     - scan_clk, apb_clk
     - output 50% in ``shift``
     - north, M5
   * - ``ingress0_data`` to ``ingress7_data``
     - 64 each
     - in
     - clk_core
     - input 40% (400, 533 ps)
     - west, M4
   * - ``ingress0_valid`` to ``ingress7_valid``
     - 1 each
     - in
     - clk_core
     - input 40% (400, 533 ps)
     - west, M4
   * - ``ingress_slot``
     - 1
     - in
     - clk_core
     - input 40% (400, 533 ps)
     - west, M4
   * - ``ingress0_credit`` to ``ingress7_credit``
     - 1 each
     - out
     - clk_core
     - output 45% (450, 600 ps)
     - west, M4
   * - ``egress0_data`` to ``egress7_data``
     - 64 each
     - out
     - clk_core
     - output 50% (500, 667 ps)
     - east, M4
   * - ``egress0_valid`` to ``egress7_valid``
     - 1 each
     - out
     - clk_core
     - output 50% (500, 667 ps)
     - east, M4
   * - ``egress0_credit`` to ``egress7_credit``
     - 1 each
     - in
     - clk_core
     - input 45% (450, 600 ps)
     - east, M4
   * - ``apb_paddr``
     - 12
     - in
     - apb_clk
     - input 50% (5 ns)
     - north, M5
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - apb_clk
     - input 50% (5 ns)
     - north, M5
   * - ``apb_pwdata``
     - 32
     - in
     - apb_clk
     - input 50% (5 ns)
     - north, M5
   * - ``apb_pstrb``
     - 4
     - in
     - apb_clk
     - input 50% (5 ns)
     - north, M5
   * - ``apb_pprot``
     - 3
     - in
     - apb_clk
     - input 50% (5 ns), ignored
     - north, M5
   * - ``apb_prdata``
     - 32
     - out
     - apb_clk
     - output 50% (5 ns)
     - north, M5
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - apb_clk
     - output 50% (5 ns)
     - north, M5

The module header lists the ports in this order: clocks, resets, test, scan, ingress data and valid
by port, ``ingress_slot``, ingress credits, egress data and valid by port, egress credits, APB. The
parameter ``QUEUE_DEPTH`` sets the depth of the pointer queues and changes no port. ``scan_out`` is
0 in the RTL, because the chains are stitched in the layout. In mode ``shift`` chains 0 to 14 hold
the clk_core flops and shift on ``scan_clk`` through the mux, and chain 15 holds the APB-domain
flops and shifts on ``apb_clk``, both at 10 ns.

Cell links
==========

Every link runs on clk_core, and neighbors share the rate. All pins are sampled or driven at the
rising edge.

Ingress
-------

A cell is eight beats on consecutive cycles with ``ingressN_valid`` high, beat 0 first. Data is
ignored while valid is low. Cells may follow each other without a gap and may start in any phase.
The upstream neighbor sends a cell only while it holds a credit for the link, and one cell uses one
credit.

``ingressN_credit`` is high for one cycle for each credit returned, and may be high in consecutive
cycles. It is driven from a register, and a pulse launched at one edge covers only cells whose beat
0 the input register captures at a later edge, never one captured at the same edge. The pulses
follow the rule of the held and upstream counts in ``doc/plan.rst`` (section Slots and credits).
``held`` + ``upstream`` never exceeds the limit except after the limit was lowered, and once every
cell has left, the upstream holds exactly the limit in credits. A port that has not started, or is
in reset, drives no pulse.

A port counts beats only once armed, which needs valid low for one cycle after the element starts.
A cell whose valid falls after beat 0 and before beat 7 is cut short and counted as a frame error.
The plan (section Framing) gives what becomes of it.

Egress
------

``egressN_valid`` is high for eight consecutive cycles for each copy, beat 0 first, and copies may
follow each other without a gap. Data is undefined while valid is low. Beat 0 of a multicast copy
in routing mode carries the narrowed range and a recomputed check. Every other beat and every other
copy leaves as it arrived. A copy is selected only with a downstream credit, and the count of
credits follows ``doc/plan.rst`` (section Downstream credits).

``egressN_credit`` is high for one cycle for each credit returned by the downstream neighbor, and
may be high in consecutive cycles.

Slot marker
-----------

``ingress_slot`` high in a cycle means that the cycle after the edge that captures it has phase 0.
The fabric raises it once every eight cycles. A marker is judged in that cycle, the one after the
edge that captures it. It sets the phase if the element has not started, or if in that cycle
``drained`` is 1, hold is set and no ``ingressN_valid`` was captured at the same edge as the marker.
Otherwise it is ignored, and it counts a slot error when it disagrees with the phase. The table of
requests that meet gives the outcomes.

APB register port
=================

The port is an APB4 slave with a 12-bit byte address and 32-bit data. A transfer has a setup cycle
with ``apb_psel`` high and ``apb_penable`` low, then access cycles with both high until the slave
raises ``apb_pready``. ``apb_pslverr`` and ``apb_prdata`` are valid only in the cycle with
``apb_pready`` high. A read that ends with an error returns 0.

All registers live in clk_core behind a bridge, so every transfer takes wait states until the core
side has answered through a four-phase handshake. A write has taken effect in the core when its
transfer completes. While clk_core runs at either rate, a transfer completes within 10 apb_clk
cycles of its setup cycle, including the end of the handshake of the transfer before it.

A transfer ends with ``apb_pslverr`` high, and changes nothing, in these cases:

- an address that is unmapped or not a multiple of 4,
- a write to ``ID``, ``STATUS`` or ``CREDIT_STATE``,
- a write with any ``apb_pstrb`` bit low,
- a write to ``CREDIT_LIMIT`` or ``DOWNSTREAM_LIMIT`` whose limit field (bits 4:0) is above 16,
- a write to ``SWITCH`` while ``CONTROL.hold`` or ``STATUS.drained`` is 0,
- any transfer while the core is in reset, unless its answer was already on the pins when the
  reset fell.

Reserved bits are ignored on writes and read as 0. ``apb_pstrb`` is not looked at on reads, and
``apb_pprot`` is ignored. Software may write ``CONTROL``, the limits and ``RESYNC`` at any time.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 13 20 10 45 12

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 0x5345_0002 (releases 1.1 to 1.3), 0x5345_0001 (release 1.0)
     - fixed
   * - 0x004
     - ``CONTROL``
     - RW
     - [1:0] ``stage``, [4] ``distribution``, [8] ``hold``
     - 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``drained``, [1] ``active_rate``, [2] ``switch_pending``, [3] ``started``
     - see below
   * - 0x00C
     - ``SWITCH``
     - WO
     - [0] ``target_rate``
     - reads 0
   * - 0x010
     - ``DOWNSTREAM_LIMIT``
     - RW
     - [4:0] limit, 0 to 16
     - 16
   * - 0x014
     - ``RESYNC``
     - WO
     - [7:0] one bit per input
     - reads 0
   * - 0x018
     - ``SLOT_ERRORS``
     - RC
     - [31:0] count
     - 0
   * - 0x01C
     - ``SWITCH_ERRORS``
     - RC
     - [31:0] count
     - 0
   * - 0x040 + 4p
     - ``CREDIT_LIMIT[p]``
     - RW
     - [4:0] limit, 0 to 16
     - 16
   * - 0x060 + 4p
     - ``CREDIT_STATE[p]``
     - RO
     - [4:0] ``held``, [12:8] ``upstream``
     - 0
   * - 0x100 + 4p
     - ``CELLS_IN[p]``
     - RC
     - [31:0] count
     - 0
   * - 0x120 + 4p
     - ``HEADER_ERRORS[p]``
     - RC
     - [31:0] count
     - 0
   * - 0x140 + 4p
     - ``CREDIT_VIOLATIONS[p]``
     - RC
     - [31:0] count
     - 0
   * - 0x160 + 4p
     - ``FRAME_ERRORS[p]``
     - RC
     - [31:0] count
     - 0
   * - 0x180 + 4o
     - ``CELLS_OUT[o]``
     - RC
     - [31:0] count
     - 0

p and o run from 0 to 7. Every other address is unmapped. Reset values are those after a core
reset, and ``apb_reset_n`` alone changes no register.

WO registers act on a write and read as 0. RC marks a counter: a read returns the count and leaves
it, and a write of any value clears it. Counters are 32 bits wide and stop at 0xFFFF_FFFF.

``CONTROL``
   ``stage`` is the digit k (0 to 3) used in routing mode. ``distribution`` selects distribution
   mode when 1 and routing mode when 0. Both apply to every cell whose header is checked after the
   write has taken effect. ``hold`` stops new selects, and cells already being sent finish.

``STATUS``
   ``drained`` is 1 while the element is held, its links are quiet and its staging is still, as
   ``doc/plan.rst`` defines it (section Hold, drain and the rate switch). ``active_rate`` is the
   rate of the running source (0 full, 1 reduced). A lone reset of either domain changes it only
   by completing a pending switch. After power-on it is 0. ``switch_pending`` is 1 from an
   accepted switch command until the mux reports the new source, and ``started`` is 1 once the
   element has started after a core reset.

``SWITCH``
   A write is the switch command, with the target rate in bit 0 (0 full, 1 reduced). A command for
   the active rate is accepted and changes nothing.

``RESYNC``
   Bit p set in a write is the credit resynchronization command of input p. It sets input p's
   ``upstream`` count to 0, and the input then returns its limit less ``held`` in credits.

``CREDIT_STATE[p]``
   Input p's ``held`` and ``upstream`` counts, as the specification defines them (section Slots and
   credits). An accepted cell changes both at the edge after the one that captures its beat 0.

``CREDIT_LIMIT[p]`` and ``DOWNSTREAM_LIMIT``
   A credit limit takes effect as the plan describes, holding back returns while ``held`` +
   ``upstream`` is above it. ``DOWNSTREAM_LIMIT`` caps the downstream credit count of every
   output.

Counters
   ``CELLS_IN`` counts accepted cells that pass the header checks and ``HEADER_ERRORS`` those that
   fail them, both at the check, so a discarded cell is counted even while its discard waits behind
   a blocked head or under hold. ``CREDIT_VIOLATIONS`` counts cells that arrive while ``upstream``
   is 0, ``FRAME_ERRORS`` cells cut short and cells dropped because their port still owed a slot,
   and ``CELLS_OUT`` copies, when beat 0 is loaded into the egress register.
   ``SLOT_ERRORS`` counts markers that disagree with the phase and a start without a marker.
   ``SWITCH_ERRORS`` counts cycles in which a valid beat or egress credit pulse is seen while a
   switch is pending.

Requests that meet
==================

These are the outcomes wherever two requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two stagings and a select in one cycle
     - The select sees the queues as they were at the start of the cycle. Both stagings take effect
       at its end, the port of 0 to 3 first. If they need more room in one queue than it has, the
       first stages and the second waits. Two stagings into one queue are written in that order.
   * - Two stagings in distribution mode in one cycle
     - Both count the queues as they stand at the start of the cycle, without the select of that
       cycle. The port of 0 to 3 chooses first, and the other port counts that choice.
   * - Several frees of one input's slots in one cycle
     - ``held`` falls by the number of frees at that edge, and the credits leave one per cycle
       afterwards while the credit rule allows.
   * - A credit pulse launched at the edge that accepts a cell, the one after the edge that
       captures its beat 0
     - Both count: ``upstream`` becomes ``upstream`` + 1 - 1. The cell is accepted if ``upstream``
       was at least 1 before the edge. A pulse on the pins in the cycle in which beat 0 is on the
       pins was launched before the capture edge and covers the cell.
   * - A credit pulse launched at the edge that captures a beat 0
     - The pulse does not cover that cell. The cell is accepted only if ``upstream`` was at least 1
       without it.
   * - A cell that starts before its port has a prefetched slot
     - Accepted, and it owes its slot, which the port gets before the cell's bank 0 write. A further
       cell that starts while the slot is still owed is dropped, its credit returns and a frame
       error is counted.
   * - An egress credit pulse and a select of one output in one cycle
     - The pulse is registered at the port and counted one cycle after it is on the pin. A counted
       pulse and a select at one edge give min(count + 1 - 1, ``DOWNSTREAM_LIMIT``).
   * - ``DOWNSTREAM_LIMIT`` written below a count
     - The count falls to the new limit at the next edge.
   * - A credit limit lowered below ``held`` + ``upstream``
     - Cells sent on credits already given are accepted. No credit is returned until ``held`` +
       ``upstream`` is below the new limit.
   * - A write of 17 to 31 to a limit field
     - PSLVERR, and the limit is unchanged. Bits above the field are reserved and ignored.
   * - ``RESYNC`` of an input while cells arrive on it
     - After the edge at which the command takes effect, ``upstream`` is 1 if a credit pulse left in
       that cycle and 0 otherwise. A cell whose beat 0 arrives in that cycle is accepted if
       ``upstream`` was at least 1, and does not lower the new count. Cells sent later on credits
       that the upstream still held are credit violations and are dropped. The command is meant for
       a link whose upstream holds no credit.
   * - A counter event and its clear in one cycle
     - The clear wins and the count is 0.
   * - A counter event at 0xFFFF_FFFF
     - The count stays at 0xFFFF_FFFF.
   * - A marker while not started
     - The phase is loaded, whatever it was.
   * - A marker while drained, with hold set, and no ``ingressN_valid`` captured at its edge
     - The phase is loaded, whatever it was.
   * - A marker while not drained
     - Ignored. A slot error is counted unless t would have become 0 at that edge anyway.
   * - A marker captured at the same edge as a beat 0, or any ``ingressN_valid``, while drained
     - Ignored, as while not drained. The cell is written and sent on the phase that the element
       keeps.
   * - A marker judged in the first cycle without hold, while ``drained`` still reads 1
     - Ignored, as while not drained.
   * - A marker that sets the phase at the edge at which a ``CONTROL`` write clears hold
     - The phase is loaded. No output selects in the first cycle of the new phase, and the output
       that would have selected then selects eight cycles later.
   * - ``SWITCH`` written while not held or not drained
     - PSLVERR, and nothing changes.
   * - ``SWITCH`` written for the active rate
     - Accepted, and nothing changes.
   * - ``SWITCH`` written while a switch is pending
     - Accepted while held and drained. The mux goes to the latest target, and ``switch_pending``
       stays 1 until that rate is active.
   * - A valid beat or egress credit pulse while a switch is pending
     - One switch error for each cycle in which any is seen. The beat or pulse is handled as usual.
   * - ``hold`` cleared while a switch is pending
     - Allowed by the port. Selects resume, and the switch completes, which breaks the fabric
       sequence in ``doc/integration.rst``.
   * - A cut of a cell that owes its slot, and a slot grant to its port at the same edge
     - The cell is withdrawn at that edge: its descriptor leaves the tail of the FIFO and ``held``
       falls. The granted slot stays with the port as its prefetched slot.
   * - A lone core reset while a switch is pending
     - The switch is not cancelled. The mux completes it, and the element leaves reset at the
       target rate.
   * - An APB transfer while clk_core is stopped during a switch
     - It waits, and completes once clk_core runs from the new source.
   * - An APB transfer while the core is in reset
     - PSLVERR in its first access cycle, without waiting, and no effect.
   * - A transfer waiting when ``core_reset_n`` falls
     - Ends with PSLVERR within two apb_clk cycles. A write may or may not have taken effect, and
       the reset returns every register to its reset value anyway. A transfer whose answer is
       already on the pins completes at the next apb_clk edge with that answer, and a write
       answered without error is then undone by the reset.
   * - A transfer that begins within three apb_clk cycles after ``core_reset_n`` rises
     - Either PSLVERR and no effect, or served normally. Later transfers are served normally.
   * - An APB transfer while ``apb_reset_n`` is low
     - Not answered, and ``apb_pready`` stays 0. A transfer whose answer is already on the pins
       when the reset falls completes at the next apb_clk edge with that answer.
   * - A transfer that begins in the first apb_clk cycle after ``apb_reset_n`` rises
     - It waits until the slave leaves reset, two apb_clk edges after the rise, and is then served
       normally.
   * - A transfer waiting when ``apb_reset_n`` falls
     - Abandoned. A write already passed to the core may still take effect once, and its answer is
       never given to a later transfer. Transfers after the reset wait until the core side has
       finished it.
   * - ``CONTROL`` written with cells in flight
     - ``stage`` and ``distribution`` apply from the next header check, and a cell keeps the route
       it was given.

Resets at the ports
===================

While ``core_reset_n`` is low and clk_core runs, every ``ingressN_credit`` and ``egressN_valid`` is
0 from the first clk_core edge, and the element ignores ingress beats, egress credits and the slot
marker. At power-on, with both resets low, clk_core is stopped until the resets are released, so
these outputs and ``apb_pready`` and ``apb_pslverr`` are undefined until the first clk_core and
apb_clk edges after the release; every neighbor is in reset then too. They are defined from the
first clk_core edge after the release (``apb_pready`` and ``apb_pslverr`` from the second apb_clk
edge). After the reset, ingress ports arm and
credits are returned only once the element has started. While ``apb_reset_n`` is low the APB port
answers nothing. Neither reset alone changes the active rate. Both low together, however briefly, is
a power-on of the clock mux, so two lone resets must not overlap (Sheki-SE integration notes,
section Resets).
