Protocol models
===============

Credit flow control and in-order, loss-free multicast delivery through the shared buffer are the main job of the
element, so both are model-checked in Murphi with rumur before the scheduler RTL is relied on. Two models are kept in
``protocol/``. ``link.m`` holds the messages on the links between an upstream element, the element and a downstream
element, with hold, drained, the rate switch, a lone core reset and the staging that goes on under hold.
``pipeline.m`` holds the cell-cycle pipeline of one element, cycle by cycle, with all its tables. Both are reduced to
the smallest size at which requests collide.

``make model`` runs them outside CI. It needs the ``rumur`` package, generates each verifier with two threads and
deadlock detection on stuck states, compiles it with ``-O2 -mcx16`` and fails when a property fails or rumur is missing.
The rules are in ``protocol/model.mk``. Idle fields (empty channel and queue entries, bank words of free slots,
registers of ports that are not writing or reading) are undefined, so that states differing only in them are one state.

The link model is also run with the drained rule of release 1.0, and that run must fail. Make fails if its verifier
passes or reports any error other than the lost credit pulse. The run uses one thread, so that the number of states to
the error is the same in every run.

Link model
----------

Contents
~~~~~~~~

Three elements are chained: U, E and D. U has one egress port and sends numbered cells, E has one input and one output,
D has one ingress port and forwards cells at will. Each direction of each link is a channel of depth 2 carrying cells
or credit pulses, each tagged with the rate of its sender. A cell is one atomic message, since framing is a matter of
the ports. E keeps ``upstream``, its downstream credit counter and its limits. D keeps ``held`` and ``upstream`` for
its input. U and E saturate their downstream counters at the downstream credit limit.

Besides its numbered cells, U sends one bad cell, which stands for a cell with a header error or one cut short. Each
cell that E accepts goes into its descriptor FIFO, and ``held`` is the number of cells in the FIFO and the output queue.
E stages the FIFO head at any step, under hold as well. A good head moves to the output queue when the queue has room. A
bad head is freed when it is staged, and its credit goes upstream by the credit rule (``held`` + ``upstream`` below the
limit, one pulse at a time). A head whose queue is full waits, and so does everything behind it, until a select makes
room, which needs hold to be clear. The select sends the head of the queue to D and frees its slot.

The constant ``DRAINED_NEEDS_STAGING_STILL`` selects the drained rule of E:

.. list-table::
   :header-rows: 1

   * - value
     - release
     - E is drained when
   * - false
     - 1.0
     - hold is set, no credit is owed and the links into E carry nothing
   * - true (default)
     - 1.1
     - as in 1.0, and the FIFO is empty or its head is good and the queue is full

Software runs the fabric sequences of the integration notes, at any point of the traffic:

* rate switch: hold in every element and stopped sources and sinks, drained everywhere, the switch command written to
  each element in any order and with no wait after drained, each clock mux completing on its own, hold cleared when
  all run at the new rate;
* lone core reset of E in mid-traffic, with or without a cell cut on E's output: hold and drained in U and D, release,
  slot marker, resynchronization of D's input, configuration of E, resynchronization of E's input, and hold cleared
  when every affected input shows held + upstream = limit.

While E's clock is stopped for a switch, a beat or pulse that reaches it is lost. A message that a state does not
expect is an error: a cell or pulse that reaches a stopped clock, crosses a link whose ends run at two rates, reaches E
before it has started, arrives without a credit, or is absorbed by a saturated counter outside the reset sequence.

Size
~~~~

Three numbered cells and one bad cell, a limit of 3, 2 or 1 on every link (chosen at the start state, with both sides
written alike, and 3 after a reset), channels of depth 2, a descriptor FIFO as deep as the limit, an output queue of
one entry, one rate switch and one lone reset per run. A limit of 3 is the smallest at which a bad cell can wait behind
a good head that is blocked on the full queue.

Checks
~~~~~~

* D receives the cells in order, without duplicates, and without gaps other than cells lost in E's reset.
* Credits are conserved on both links (the receiver's ``upstream`` equals the credits held by the sender plus the
  pulses and cells in flight) outside the reset sequence.
* The credits held by a sender, with everything in flight and the cells held, never exceed the receiver's limit.
* No deadlock: every run ends with all cells delivered or lost in the reset, the bad cell freed and every credit
  returned.
* With the drained rule of release 1.0 the run must fail with a credit pulse that reaches U while its clock is stopped
  for the switch.

Left out
~~~~~~~~

Beats, framing and arming, the 16-cycle quiet window (drained is read only when the links into the element carry
nothing, which stands for that window against a link latency of a few cycles), APB timing and limit writes outside
the reset sequence.

The model has no time, so staging phases, the restart of the quiet window by a staging and the one-cycle register of
the staging condition are left out, and the 1.1 rule reads the FIFO head directly. E has one output with one queue, so
a head waits only for a full queue, never for one reserved by the token holder, and multicast is left out. Only E has a
descriptor FIFO. The late credits of U and D are therefore not modelled, and in the lone reset their drained is not
checked against them. A cell cut short on the link into E needs a reset of U, which is not modelled, and the bad cell
stands for it. D has one input, so a cell that reaches a downstream neighbor on another input during a
lone reset of E, which in distribution mode can release a blocked head on the input fed by E, is left out. The
sequence of the integration notes holds those other feeders for that reason.

Pipeline model
--------------

Contents
~~~~~~~~

The element is reduced to 2 ports, 2 outputs and a cell cycle of 2 phases, so a cell is 2 beats and the buffer has 2
banks. Port p writes bank (p + t) mod 2 and output o reads bank (o + t) mod 2 in phase t, as in the full design. One
rule is one clock cycle, in which the source of each port may start a cell at the port's beat 0 phase if it holds a
credit, and the sink of each output may return a credit pulse. A cell is a good unicast to either output, a multicast to
both, a high-priority unicast, or a cell with a bad header.

The state holds the free bitmap, reference counts, the two banks (one ghost cell name per word), per input ``held``,
``upstream``, the credit pulse rule and the prefetched slot pointer, the descriptor FIFO of each port (staged at the
port's two staging phases, never before its bank 0 write), two queues per output, the select with its downstream credit
counter, the reservation token with the waiting flags, and the allocator that grants two pointers a cycle by
find-first from the bottom and from the top of the bitmap as it stood at the start of the cycle. A staged descriptor is
visible to the select in the next cycle, a freed slot is allocatable in the next cycle, and a queue entry freed by a
select is seen by a staging in the next cycle. No other stall or bypass is modelled.

Size
~~~~

2 ports, 2 outputs, 2 phases, 4 slots, a credit limit of 2, descriptor FIFOs of 2, queues of depth 1, a downstream
credit limit of 1.

Checks
~~~~~~

* Ownership: the allocator never grants a slot that is not free and never one slot to two ports, and the slots in use
  are exactly the cells held plus the prefetched pointers.
* No write meets a read of the same slot in one bank in one cycle.
* Data: every beat that a copy reads was written by its own cell, so no slot is written again before its last read.
* A slot is freed only when its reference count is 0 and every copy has been selected.
* Order: a copy never overtakes an earlier cell of its input to its output at its priority, and no copy is sent twice.
* Credits: held + upstream never exceeds the limit, a prefetched pointer is counted within the limit, a cell that
  arrives with a credit always finds its slot, and downstream credits plus the copies owed equal the downstream limit.
* Fairness run: a blocked descriptor FIFO head waits at most 4 cell cycles in which every output has a downstream
  credit. This bound is also the deadlock check, because the source and sink may always stay idle, so no state is ever
  stuck. The run takes low-priority good cells only, because the wait counter multiplies the states.

Left out
~~~~~~~~

A liveness check that the buffer can always drain was tried and dropped, because its final pass over 3.5 million
states would take hours. Routing and distribution choices (the mask is chosen by the source), header rewrite,
framing, hold, limit changes and resynchronization (in the link model) are left out, and so is the alignment buffer,
since a cell is taken to arrive in its port's beat 0 phase. The fairness run leaves out high-priority cells and bad headers, and no run has a third port.

Results
-------

rumur v2025.02.02 with two threads, and one for the run that must fail, run by ``make model`` (4 minutes 43 seconds in
all). For that run the states are those explored up to the error.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - link
     - 127,208
     - 360,758
     - 0.5 s
     - pass
   * - link, drained of release 1.0
     - 1,004
     - 1,714
     - 0.0 s
     - fails as required
   * - pipeline
     - 3,528,998
     - 15,189,416
     - 166 s
     - pass
   * - pipeline, fairness
     - 1,657,507
     - 6,421,590
     - 77 s
     - pass

Findings
~~~~~~~~

A lone core reset returns the element's credit limits and downstream credit limit to their defaults, and the element
returns its default limit as soon as it has started. Where the fabric runs a link below the default, the upstream
counter saturates at its own lower downstream credit limit while the element counts the default. After software writes
the lower limit back, held + upstream stays above it, so CREDIT_STATE never settles, and if hold is cleared anyway the
link stalls after one cell. The reset sequence below closes this. The link model shows the stall with
``RESYNC_AFTER_CONFIGURATION`` set false (4,908 states to the deadlock with one thread).

If drained were reported while an input still owes a credit, a pulse sent after the last free can reach a neighbor
whose clock is stopped for its switch and be lost. The 16 quiet cycles cover this in the chip, because an owed credit is
sent within a few cycles, one pulse a cycle. The link model shows the loss with ``DRAINED_NEEDS_CREDITS_RETURNED`` set
false (877 states to the error with one thread).

With the drained rule of release 1.0, a bad cell that is still to be staged does not hold drained low, and its credit
can be lost in a switch. The run that must fail finds this after 1,004 states. With a limit of 1, U sends the bad cell
on its one credit and E takes it into its FIFO, where it counts in ``held``, so E owes no credit. Software sets hold in
every element and reads drained from all three. E then stages the bad cell, frees its slot and sends a credit pulse.
Software writes the switch command to U, whose clock stops, and the pulse reaches U while the clock is stopped.

The model has no time, so the bad cell needs no descriptor ahead of it. In the element a discarded cell that is at the
head of its FIFO when it arrives is freed within the 16 quiet cycles, and its pulse comes late only when it waits behind
descriptors that are still staged under hold, one at each staging phase. The rate-switch test of release 1.0 saw such a
pulse up to 54 cycles after drained rose, inside the 100-cycle wait of the release 1.0 sequence. With the rule of
release 1.1 no staging can happen once E is drained, so the sequence passes every check without the wait. A bad cell
behind a blocked head is then freed, and its credit returned, only after hold is cleared.

The fairness run also passes with the reservation switched off (``RESERVATION`` false, 1,649,011 states), so at this
size it does not show the starvation that the reservation token prevents. One port accepts one cell a cell cycle and
cannot refill two queues in that time, so a multicast head starves only when two other ports keep its two queues full.
That needs 3 ports and 3 phases, which was not run. The bound still shows that the token, its round-robin pass and the
staging order never lock two waiting heads against each other, and the starvation case remains a testbench case.

A high-priority cell can overtake an earlier low-priority cell of the same input to the same output. This follows
from strict priority and is allowed.

Rules
~~~~~

The following rules were decided in writing the models and belong to the specification. Each gives the release
that introduced it.

* Order is kept between the cells of one input to one output at one priority (release 1.0).
* STATUS.drained also requires held + upstream >= limit on every input, so that no credit is owed while clocks stop
  (release 1.0).
* STATUS.drained also requires that no staging can happen before hold is cleared. Every descriptor FIFO is empty or
  its head waits for a queue that is full or reserved by the token holder, so no credit is freed while clocks stop,
  and a fabric of such elements needs no wait between drained and the first switch command (release 1.1).
* After a lone core reset of an element, once the element has started and its initial credits are back, software
  writes its configuration, then issues the credit resynchronization command on every input of the element as well as
  on every downstream neighbor input that it feeds. Hold is cleared only when every one of these inputs shows
  held + upstream = limit (release 1.0).
* Software takes each step of a fabric sequence only after reading the status that the step waits for, so every beat
  and pulse sent before that status has landed (release 1.0).
* Two slot pointers granted in one cycle never meet, because a port requests only while it holds at most limit - 1
  slots. With every limit at 16 or less, two requesters leave at least two slots free of the 128 (release 1.0).
* A staging sees a queue entry freed by a select in the same cycle only in the next cycle, and a multicast descriptor
  enqueues all its copies at once, only while no other port holds the reservation token for one of its queues
  (release 1.0).
