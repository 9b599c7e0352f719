=============================
Sheki-SE integration notes
=============================

Sheki-SE is hardened once and placed 16 times in the fabric chip. Neighboring elements exchange
beats and credits on clk_core, so the chip's software runs rate switches and lone resets as
fabric-wide sequences, and the chip keeps a few rules for the clock pins of every element. The
element's behavior is specified in ``doc/plan.rst`` and its ports and registers in
``doc/interface.rst``.

In these sequences the fabric's external sources (the chips that send cells into the first stage)
and sinks (the chips that take cells from the last stage and return credits to it) act as
neighbors of the elements they connect to.

The fabric runs one credit limit L on every link, so the ``DOWNSTREAM_LIMIT`` of each sending
element equals the ``CREDIT_LIMIT`` of every input that it feeds, and an external source caps its
credit count at L the same way. A reset element returns its default limit of 16 as soon as it
starts, and the sender's count is capped at L, so after any reset a link with L below 16 is brought
back into agreement by a credit resynchronization, as the sequences below do. Software takes each
step only after reading the status that the step waits for.

Power-on
========

1. Hold ``core_reset_n`` and ``apb_reset_n`` low together for at least two apb_clk cycles, with
   ``test_mode`` and ``scan_enable`` at 0, ``scan_clk`` low, and clk_fast, clk_slow and apb_clk
   running. Keep the external sources stopped.
2. Release both resets. The mux enables the fast side through its handshake and clk_core starts at
   full rate within a few clk_fast cycles. Until then the element's credit and valid outputs are
   undefined, so every neighbor must still be in reset or ignore them.
3. Run ``ingress_slot`` once every eight cycles from the release on. Each element starts on the
   first marker and returns 16 credits on each input.
4. Write ``CONTROL``, every ``CREDIT_LIMIT`` and ``DOWNSTREAM_LIMIT`` in every element.
5. If L is below 16, write ``RESYNC`` with all eight bits in every element, and wait until
   ``CREDIT_STATE`` shows ``held`` + ``upstream`` equal to L on every input.
6. If the links run at the reduced rate, switch every element as below.
7. Release the external sources.

Rate switch
===========

1. Set ``CONTROL.hold`` in every element. Stop the external sources from sending cells and the sinks
   from returning credits.
2. Wait until every element reports ``STATUS.drained`` and every source and sink confirms that it
   has stopped. Then wait a further 100 clk_core cycles before the first switch command.
3. Write ``SWITCH`` with the new rate in every element. A write that ends with PSLVERR found its
   element not held or not drained, so go back to step 2 for it.
4. Wait until every element reports the new ``STATUS.active_rate`` with ``switch_pending`` at 0.
   The sources, sinks and the slot marker change to the new rate as well.
5. Let at least one marker reach every element at the new rate. The elements are still drained, so
   the marker loads their phase.
6. Clear ``hold`` in every element and release the sources and sinks.

Cells in the buffers stay there through the switch and leave after step 6. The quiet links of step
2 are what keep the switch from losing a cell or a credit, because a beat or pulse sent while a
neighbor's clock is stopped is lost. ``SWITCH_ERRORS`` counts any that arrive while a switch is
pending, and stays 0 in a correct sequence.

The extra wait of step 2 covers credits returned late. Under hold the descriptor FIFOs keep
staging, two heads per port and cell cycle, so a discarded cell behind up to 15 others is freed, and
its credit sent upstream, up to about 75 cycles after the last beat arrived. ``drained`` can already
be 1 then, because the cell still counts in ``held`` until it is freed. The element itself then
leaves drained and refuses a switch command, but its upstream neighbor may already have switched,
and the wait lets every such credit land before any clock stops.

Lone reset of one element
=========================

A core reset of one element E alone loses the cells in E and on its links. This sequence brings the
credits of every link around E back into agreement so that no further cell is lost.

1. Assert E's ``core_reset_n`` and leave its ``apb_reset_n`` high.
2. Set ``hold`` in every upstream neighbor (feeding an input of E) and every downstream neighbor
   (fed by an output of E). Stop external sources that feed E and sinks fed by E.
3. Wait until these neighbors report ``drained``, which they do only once they owe no credit, so
   that no pulse toward E is still to come.
4. Release E's reset. E starts on the next marker and returns 16 credits on each input. Wait until
   E's ``CREDIT_STATE`` shows ``upstream`` at 16 on every input.
5. Write E's ``CONTROL``, ``CREDIT_LIMIT`` and ``DOWNSTREAM_LIMIT``.
6. Write ``RESYNC`` with all eight bits in E, and in each downstream neighbor with the bits of its
   inputs fed by E. Each of these inputs returns its limit less the cells that it holds, and the
   counts of its sender follow.
7. Wait until ``CREDIT_STATE`` shows ``held`` + ``upstream`` equal to the limit on every input of E
   and on every downstream input fed by E.
8. Clear ``hold`` in the neighbors and release the sources and sinks.

With L at 16 everywhere the resynchronization of E's own inputs changes nothing. With a lower L it
is needed, because E's upstream neighbors stop counting at L while E counts the 16 credits it
returned, and without it ``held`` + ``upstream`` on E's inputs would never come down to L. A sink
must return a credit for every free buffer once E has started.

Clock mux constraints
=====================

The glitch-free mux in each element is safe only while the chip keeps these rules:

- clk_fast must run at every release of a power-on reset and while the element runs at full rate.
  clk_slow must run while it runs at reduced rate. Both must run from a switch command until
  ``switch_pending`` clears, because the mux closes the old gate on the old clock. A stopped source
  stops clk_core, and the mux does not detect it.
- ``scan_clk`` runs only in mode ``shift``, with ``test_mode`` at 1, and is held low otherwise. The
  functional modes do not time it.
- ``test_mode`` is static. It changes only while both resets are low and ``scan_clk`` is low,
  because the final test mux is not glitch-free and both source gates are closed in that state.
- ``scan_enable`` is 1 throughout mode ``shift`` and 0 in the functional modes. Capture is not a
  timed mode of the block.
- apb_clk runs in mode ``shift`` too, because the APB-domain chain shifts on it.
- Each clock pin is driven from the chip's tree. The block adds at most 420 ps of insertion from
  its clock pins to its registers, which the timing models contain.

Port budgets
============

Budgets count from the mean clock arrival at the block's port registers, which is the clock pin
plus the block's insertion delay. The timing models give each arc from the clock pins with that
delay included. The models were built with a BUFx4 (L) driver on every input, a BUFx8 (L) driver
on every clock pin and a 10 fF load on every output.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Pins
     - The chip must deliver
     - The block delivers
   * - West ``ingressN_data``, ``ingressN_valid``, ``ingress_slot``
     - By 40% of the period (400 ps full, 533 ps reduced), held past the edge
     -
   * - West ``ingressN_credit``
     -
     - By 55% of the period, so the chip has 45% (450, 600 ps)
   * - East ``egressN_data``, ``egressN_valid``
     -
     - By 50% of the period, so the chip has 50% (500, 667 ps)
   * - East ``egressN_credit``
     - By 45% of the period (450, 600 ps), held past the edge
     -
   * - North APB inputs and outputs
     - Inputs by 50% of apb_clk (5 ns)
     - Outputs by 50% of apb_clk
   * - North ``scan_in`` and ``scan_out``, mode ``shift``
     - Inputs by 50% of scan_clk (5 ns)
     - Outputs by 50% of scan_clk

A link between two elements cannot close on the budgets alone, since the upstream may use half the
period before its pin and the downstream expects the beat at its pin by 40%. The chip times each
link with the models of both ends, in which the egress and credit registers stand at the pins and
take far less than their budgets. Clock skew between the two elements' clock pins comes out of the
same period.

Power feed
==========

The block's supply pins are the vertical M9 straps, eight of VDD and eight of VSS at a pitch of
21.6 um, each running the full core height. The chip must join every pin along its whole length,
with its own M9 straps over the pins or with vias from above at most 5.4 um apart. The block's
static IR drop limit of 2% per rail is its own, computed with ideal sources at points 5.4 um apart
along every pin, 3 mW in each SRAM and the sign-off workload's power in the cells. The chip's grid
adds its own drop between its supplies and these pins, so the chip must budget that drop on top of
the block's 2%.

A feed at one point in the middle of each pin is not enough. M9 is thin, and with the workload's
100 mW the pins themselves then drop 11% on VDD and 7% on VSS (``runs/power-grid-feed.rst``). The
block's power and drop at the sign-off workload are in ``runs/``.

Hand-off
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - The routed block with the kit's drawn cells merged; the register file macros, which have no
       drawn view, stay empty cells
   * - Netlist
     - The final routed netlist in Verilog, with scan chains
   * - Liberty
     - A timing model of each functional mode, ``full`` and ``reduced``, at the slow and fast
       corners, and of ``shift`` at the slow corner, each written in a session of its own from the
       mode's constraints without the input drivers, which would otherwise count into every arc
   * - LEF
     - Outline, signal pins on M4 (west and east) and M5 (north), supply pins on M9, and each
       occupied layer blocked over the die
   * - SPEF
     - Parasitics of the routed block, extracted with the kit's extraction rules
   * - SDC
     - The constraint file for modes ``full``, ``reduced`` and ``shift``, with the mode chosen by the
       variable ``SE_MODE``, and the constraints of each mode as the layout tool writes them
   * - Mux constraints
     - The clock mux rules above, with the clock definitions of each mode
   * - Rate-switch results
     - The run of 20 switches under sustained load, with switch time, shortest clk_core phase and
       error counts (``runs/rate-switch.rst``)

``make handoff`` writes every view into ``build/handoff`` from a clean checkout. The timing, power,
IR drop and rate-switch figures come from the runs recorded in ``runs/``, and the README gives the
targets against them.
