==========================
Sheki-SE integration notes
==========================

Sheki-SE is hardened once and placed 16 times in the fabric chip. Each instance meets its upstream
neighbors on the west edge, its downstream neighbors on the east edge, and software, clocks, resets
and test on the north edge. Neighboring elements exchange beats and credits on clk_core, so the
chip's software runs rate switches and lone resets as fabric-wide sequences, and the chip keeps a
few rules for the clock pins of every element. The element's behavior is specified in the Sheki-SE
specification and its ports and registers in the Sheki-SE interface.

Releases
========

Release 1.3 has the registers, ``ID`` (0x5345_0002), outline, pins and fabric sequences of release
1.2, and its LEF equals that of 1.2 pin for pin (``make r13-lef``). It mends three faults of the RTL
and is laid out again with the flow of 1.2, so the chip must take the timing views, netlist,
parasitics and GDS of 1.3 together (Release 1.3: marker, downstream limit and reset rules).
Software and the fabric sequences need no change. The chip's reset controller must keep the two
reset pins of an element from overlapping outside power-on, as section Resets states; this rule held
for every earlier release too.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Release
     - ``ID``
     - Change
   * - 1.0
     - 0x5345_0001
     - First release
   * - 1.1
     - 0x5345_0002
     - ``STATUS.drained`` waits for the credits still to come, by a functional ECO on the 1.0 layout
   * - 1.2
     - 0x5345_0002
     - The 1.1 function in a new layout with the port clock gates beside their registers
   * - 1.2.1
     - 0x5345_0002
     - The layout of 1.2, with the testbench's drained-silence check judging only defined outputs
   * - 1.3
     - 0x5345_0002
     - A new layout. A marker no longer sets the phase of a drained element at the edge that
       captures a beat 0 or in the first cycle without hold, no output selects in the first cycle
       of a new phase, and ``DOWNSTREAM_LIMIT`` 0 stops every output

Outline and pins
================

The block is 178.47 by 138.78 um with its origin at the lower left corner. Every signal pin is a
24 by 84 nm shape at the die edge, on M4 on the west and east edges and on M5 on the north edge. No
pin is on the south edge.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 8 8 42 30

   * - Edge
     - Pins
     - Layer
     - Order
     - Span
   * - West
     - 529
     - M4
     - ``ingress_slot``, then each port's data, valid and credit, port 0 first
     - y = 136.464 down to 2.256 um, 0.240 or 0.288 um apart
   * - East
     - 528
     - M4
     - Each port's data, valid and credit, port 0 first
     - As the west edge
   * - North
     - 128
     - M5
     - Scan chains 0 to 14 in pairs above their strips, with the APB, clock, reset and test pins in
       the middle
     - x = 7.728 to 170.736 um
   * - Over the die
     - 16
     - M9
     - Supply pins, eight pairs of VSS and VDD 1.6 um wide, 5.6 um apart in a pair and 21.6 um from
       pair to pair
     - y = 2.151 to 136.629 um

On the north edge the clock pins, ``core_reset_n`` and ``test_mode`` stand 1.92 um apart above the
clock mux, between x = 85.392 and 93.072 um. The APB inputs, ``apb_clk``, ``apb_reset_n`` and the
pins of scan chain 15 are to their west, and the APB outputs and ``scan_enable`` to their east, 0.48
um apart. The abstract (``sheki_se.lef``) blocks M1 to M9 and the threshold implant layers over the
whole die, so the chip routes nothing across the block. Signals inside use M2 to M7, and M8 carries
power only.

Clocks
======

Four clocks enter on the north edge. clk_core is made inside by the clock mux, from clk_fast in
mode ``full``, from clk_slow in mode ``reduced`` and from scan_clk in mode ``shift``, and one tree
built from the mux output clocks every register and register file in both rate modes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Use
   * - ``clk_fast``
     - 1.0 ns
     - Source of clk_core in mode ``full``, from the chip's fast PLL
   * - ``clk_slow``
     - 1.3333 ns
     - Source of clk_core in mode ``reduced``, from the chip's slow PLL
   * - ``apb_clk``
     - 10 ns
     - APB slave and its side of the bridge, scan chain 15, in every mode
   * - ``scan_clk``
     - 10 ns
     - Source of clk_core in mode ``shift`` only, through the final test mux

The block adds at most 420 ps of insertion from its clock pins to its registers, the
specification's limit. The port budgets below count from the mean clock arrival at the port
registers, which the hand-off constraints resolve at the slow corner to the register nearest the
mean. The table gives that register's arrival after the clock pin on the final layout of release
1.1, midway between its early and late arrival. The trees of releases 1.2 and 1.3 are shorter, and
their arrivals are those that their own views carry.

.. list-table:: Mean clock arrival at the port registers, from the clock pin (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Clock
     - SS
     - FF
     - Registers
   * - clk_core from ``clk_fast`` (``full``) or ``clk_slow`` (``reduced``)
     - 247
     - 159
     - west and east ports, scan chains 0 to 14
   * - clk_core from ``scan_clk`` (``shift``)
     - 203
     - 132
     - the same
   * - ``apb_clk``
     - 39
     - 27
     - APB slave, scan chain 15

Clock rules
-----------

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
- Each clock pin is driven from the chip's tree. The block's sign-off assumed a BUFx8 (L) driving
  each clock pin and a BUFx4 (L) driving every other input.

Clock mux constraints
---------------------

``sheki_se_clock_mux.sdc`` holds what the chip's own constraints need for one instance's clock mux
when the chip times the block's netlist flat: the two PLL clocks, clk_core generated at the mux
output from the source of the mode, ``scan_clk`` through the test input in mode ``shift``, the case
analysis of ``test_mode`` and ``scan_enable``, and the exceptions of the crossings inside the block,
each with its reason. The chip sets these variables and then reads the file once for each instance:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Variable
     - Value
   * - ``::se_instance``
     - Hierarchical path of the instance, empty for the block alone
   * - ``::se_mode``
     - ``full``, ``reduced`` or ``shift``
   * - ``::se_pll_fast``, ``::se_pll_slow``, ``::se_scan_source``
     - Pins or ports where the chip's fast, slow and scan clocks start

The PLL clocks are created once, as ``clk_fast``, ``clk_slow`` and ``scan_clk``, by the first
instance read. Each instance's clk_core is named ``clk_core_`` and its path with ``/`` made ``_``,
and the name is left in ``::se_clock``. The file is in ps, like the kit. Where the chip times the
block with its Liberty views instead, the generated clock and the crossings are inside the views,
whose arcs are all taken from the clock pins of the mode, and the chip keeps only its own clocks and
the static test pins. ``make check-mux-constraints`` reads the file in every mode on the block alone
and once under a wrapper instance, and fails on any warning.

Port budgets
============

Budgets are input and output delays as shares of the period of the port's clock, counted from the
mean clock arrival at the port registers, which is the clock pin plus the arrival given above. An
input delay is the time after that arrival by which the chip delivers the input, and an output
delay is the part of the period left to the chip after the block's output. The minimum delay of
every port is 0, so inputs must be held past that arrival. In mode ``shift`` the functional ports
keep their shares of the 10 ns clk_core.

.. list-table:: Input and output delays (ps)
   :header-rows: 1
   :widths: 34 24 14 14 14

   * - Pins
     - Budget
     - ``full``
     - ``reduced``
     - ``shift``
   * - West ``ingressN_data``, ``ingressN_valid``, ``ingress_slot`` in
     - input, 40% of clk_core
     - 400
     - 533
     - 4,000
   * - West ``ingressN_credit`` out
     - output, 45% of clk_core
     - 450
     - 600
     - 4,500
   * - East ``egressN_data``, ``egressN_valid`` out
     - output, 50% of clk_core
     - 500
     - 667
     - 5,000
   * - East ``egressN_credit`` in
     - input, 45% of clk_core
     - 450
     - 600
     - 4,500
   * - North APB inputs in and outputs out
     - 50% of apb_clk
     - 5,000
     - 5,000
     - 5,000
   * - North ``scan_in`` and ``scan_out`` of chains 0 to 14
     - 50% of clk_core
     - 500
     - 667
     - 5,000
   * - North ``scan_in[15]`` and ``scan_out[15]``
     - 50% of apb_clk
     - 5,000
     - 5,000
     - 5,000

A link between two elements cannot close on the budgets alone, since the upstream may use half the
period before its pin and the downstream expects the beat at its pin by 40%. The chip times each
link with the views of both ends, in which the egress and credit registers stand at the pins and
take far less than their budgets. Clock skew between the two elements' clock pins comes out of the
same period.

Resets
======

``core_reset_n`` resets the clk_core logic and ``apb_reset_n`` the APB slave and its side of the
bridge. Both are asynchronous and active low, and each is released inside the block through a reset
synchronizer on two edges of its own clock. ``test_mode`` holds every synchronizer released.

.. list-table:: What a reset does
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect
   * - ``core_reset_n`` alone
     - Buffered cells and queues are discarded, configuration returns to its defaults, counters
       clear, downstream credit counts and upstream counts are 0, and the element waits for a
       marker before it starts. No credit pulse and no egress valid is driven while in reset, and
       an egress port stops at once in the middle of a cell. APB accesses answer at once with
       PSLVERR. The clock mux keeps the active rate, because the neighbors stay at that rate, and
       clk_core keeps running.
   * - ``apb_reset_n`` alone
     - Only the APB slave and its bridge state reset. The core keeps running with its
       configuration, and no APB transfer completes until the slave is out of reset.
   * - Both (power-on)
     - As both of the above, and the clock mux also returns to full rate. Its reset turns both
       gates off, and the fast side is enabled through the normal handshake, so no short phase
       appears.

The clock mux takes its power-on reset from an OR of the two pins, so both pins low together is a
power-on of the mux however briefly they overlap. An overlap clears the mux and returns the element
to full rate while its neighbors may run at reduced rate. An overlap too short to reach all three of
the mux's reset synchronizers as a full pulse can clear some and miss others, which either returns
the element to full rate or drops the running gate's enable at any point of its clock and gives
clk_core a short phase. The chip's reset controller must therefore never let the two pins overlap
except at power-on. Where a lone reset of one domain ends and a lone reset of the other begins, the
rising edge of the first must reach the element's pin at least 1 ns before the falling edge of the
second, over the skew of the two reset nets. One write to a reset register that does both breaks
this rule.

A neighbor's cell that meets an ingress port in reset is lost, so the lone-reset sequence below
holds the neighbors first.

Fabric sequences
================

In these sequences the fabric's external sources (the chips that send cells into the first stage)
and sinks (the chips that take cells from the last stage and return credits to it) act as neighbors
of the elements they connect to.

The fabric runs one credit limit L on every link, so the ``DOWNSTREAM_LIMIT`` of each sending
element equals the ``CREDIT_LIMIT`` of every input that it feeds, and an external source caps its
credit count at L the same way. A reset element returns its default limit of 16 as soon as it
starts, and the sender's count is capped at L, so after any reset a link with L below 16 is brought
back into agreement by a credit resynchronization, as the sequences below do. Software takes each
step only after reading the status that the step waits for.

Power-on
--------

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

The neighbors ignore the undefined outputs of step 2 because every element counts later than any
element's outputs become defined. The clock mux's fast-side reset synchronizer takes the release at
the first or second rising edge of clk_fast after it, depending on where the release falls, and
releases the fast enable's synchronizer one edge later. The enable passes that synchronizer in two
more edges, and the gate passes the edge after. The first clk_core edge is therefore the fifth or
sixth rising edge of clk_fast after the release. That edge resets the registers behind every
``ingressN_credit`` and ``egressN_valid`` output, which are defined from then on. The core reset
synchronizer releases the logic after two clk_core edges, so the port registers of
``egressN_credit``, ``ingressN_valid`` and ``ingress_slot`` first take their pins at the third
clk_core edge, the seventh rising edge of clk_fast at the earliest. A beat counts only later still,
once the port has armed after the start. ``make r13-power-on`` shows the early case on the netlist.

.. list-table:: Power-on, in rising edges of clk_fast after the release
   :header-rows: 1
   :widths: 60 20 20

   * - Event
     - Earliest
     - Latest
   * - First clk_core edge, credit and valid outputs defined
     - 5
     - 6
   * - First sample of a neighbor's credit pulse or beat, or of the marker
     - 7
     - 8
   * - First downstream credit counted (sampled at the edge before)
     - 8
     - 9

The latest defining edge comes one clk_fast cycle before the earliest sampling edge, which is the
ordinary one-cycle path of a link and is timed by the port budgets. The margin is that one cycle,
so it holds only while every element sees the release of both resets within the same clk_fast cycle.
The mux leaves reset when either reset rises, so an element whose ``apb_reset_n`` rises a cycle
before the others starts its clock a cycle early and can sample a neighbor's credit output at the edge
that first defines it. The chip must therefore release both resets of every element together, from
one register on clk_fast or with less than one clk_fast cycle of skew between all of them.

Rate switch
-----------

1. Set ``CONTROL.hold`` in every element. Stop the external sources from sending cells and the sinks
   from returning credits.
2. Wait until every element reports ``STATUS.drained`` and every source and sink confirms that it
   has stopped. In a fabric that holds an element of release 1.0 (``ID`` 0x5345_0001), then wait a
   further 1,300 clk_core cycles before the first switch command.
3. Write ``SWITCH`` with the new rate in every element. A write that ends with PSLVERR found its
   element not held or not drained, so go back to step 2 for it.
4. Wait until every element reports the new ``STATUS.active_rate`` with ``switch_pending`` at 0.
   The sources, sinks and the slot marker change to the new rate as well.
5. Let at least one marker reach every element at the new rate. The elements are still drained, so
   the marker loads their phase.
6. Clear ``hold`` in every element and release the sources and sinks. Hold must not be cleared in
   any element while one of them still reports ``switch_pending``.

Cells in the buffers stay there through the switch and leave after step 6. The quiet links of step
2 are what keep the switch from losing a cell or a credit, because a beat or pulse sent while a
neighbor's clock is stopped is lost. ``SWITCH_ERRORS`` counts any that arrive while a switch is
pending, and stays 0 in a correct sequence.

Once a release 1.1 element (``ID`` 0x5345_0002) reports ``drained``, it sends no credit pulse
until its hold is cleared or a beat reaches it, so every pulse toward a neighbor has landed by then
and no wait is needed. Under hold its descriptor FIFOs keep staging, and ``drained`` rises only once
no further staging can free a cell before hold clears, at most 1,312 cycles after hold is set and
the links fall quiet, and 16 to 23 cycles after in the common case (the Sheki-SE specification,
section Hold, drain and the rate switch).

A release 1.0 element reports ``drained`` while a discarded cell may still be staged under hold.
Its credit leaves when that cell is freed, which the staging rules bound at 1,288 cycles after the
links fall quiet, and the pulse follows within three cycles, so within 1,275 cycles after ``drained``
rose. The wait of 1,300 cycles in step 2 covers it. The
rate-switch test of release 1.0 saw such a credit up to 54 cycles after ``drained`` rose, and used
a wait of 100 cycles, which covers that test but is not a bound. A chip built from one hardened
block holds one release, and then only a 1.0 block needs the wait.

The rate-switch test runs these six steps with the testbench as every neighbor, without the wait,
up to 80 reads of ``STATUS`` for drained, up to four commands, up to 40 reads for the new rate, and
a marker at the new rate before hold clears.

Lone reset of one element
-------------------------

A core reset of one element E alone loses the cells in E and on its links. This sequence brings the
credits of every link around E back into agreement so that no further cell is lost.

1. Assert E's ``core_reset_n`` and leave its ``apb_reset_n`` high.
2. Set ``hold`` in every upstream neighbor (feeding an input of E), every downstream neighbor (fed
   by an output of E), and every other element that feeds one of those downstream neighbors. Stop
   external sources that feed E or a downstream neighbor, and sinks fed by E.
3. Wait until these elements report ``drained``, so that no pulse toward E is still to come. In a
   fabric that holds a release 1.0 element, then wait a further 1,300 clk_core cycles.
4. Release E's reset. E starts on the next marker and returns 16 credits on each input. Wait until
   E's ``CREDIT_STATE`` shows ``upstream`` at 16 on every input.
5. Write E's ``CONTROL``, ``CREDIT_LIMIT`` and ``DOWNSTREAM_LIMIT``.
6. Write ``RESYNC`` with all eight bits in E, and in each downstream neighbor with the bits of its
   inputs fed by E. Each of these inputs returns its limit less the cells that it holds, and the
   counts of its sender follow.
7. Wait until ``CREDIT_STATE`` shows ``held`` + ``upstream`` equal to the limit on every input of E
   and on every downstream input fed by E.
8. Clear ``hold`` in the elements held at step 2 and release the sources and sinks.

The other feeders of a downstream neighbor are held as well because of distribution mode. A cell
that reaches such a neighbor on another input after it reported ``drained`` changes its occupancy
order, which can let a blocked head on the input fed by E be staged. A discarded cell behind that
head is then freed, and its credit reaches E between steps 4 and 6, so that E ends one credit ahead
of the neighbor's count and a later cell of E is dropped as a credit violation. In routing mode no
such cell can release the input fed by E, but the sequence holds them in both modes.

With L at 16 everywhere the resynchronization of E's own inputs changes nothing. With a lower L it
is needed, because E's upstream neighbors stop counting at L while E counts the 16 credits it
returned, and without it ``held`` + ``upstream`` on E's inputs would never come down to L. A sink
must return a credit for every free buffer once E has started.

The testbench's lone-reset runs hold the reset for 6 to 12 clk_core cycles with the neighbors
stopped, place the first marker 1 to 13 cycles after the release (once none, so that the element
starts on its own 16 cycles after it), wait up to 120 cycles for the start, and find ``held`` +
``upstream`` back at the limit on every input 40 cycles after ``RESYNC``.

Power feed
==========

The block's supply pins are the vertical M9 straps listed under Outline and pins. The chip must join
every pin along its whole length, with its own M9 straps over the pins or with vias from above at
most 5.4 um apart. The block's static IR drop limit of 2% per rail is its own, computed with ideal
sources at points 5.4 um apart along every pin from end to end, 3 mW in each register file and the
sign-off workload's power in the cells. The chip's grid adds its own drop between its supplies and
these pins, so the chip must budget that drop on top of the block's 2%. The drop that sign-off
reported with this feed is in the table of targets and results of the Sheki-SE README.

A coarser feed costs the block its margin. With one point per rail every 50 um, as a bump array
would give, the drop at the middle of the bank array of the 1.3 layout is 3.4% on each rail (an
estimate from ``make ir-coarse``, run record Static IR drop with a coarse feed). On an earlier
layout with the same grid, M9 straps of 4.0 um every 10.8 um per rail brought that feed to 1.7% and
1.8%, at no cost in signal tracks, since the block routes no signal above M7. A chip that cannot
join the pins along their length should ask for that grid.

Register files
==============

The cell buffer is eight ``fakeregfile_128x64`` macros from the kit, which has a typical view of
them only and no drawn layout. The layout, sign-off and the hand-off views time the banks with the
scaled register file views: the typical view with each table scaled to SS and FF by factors taken
from four kit cells (``DFFHQNx1`` and ``BUFx2`` in RVT and in the kit's SRAM threshold), as the
Sheki-SE specification derives them in section Register file views. These are not characterized
views, so every timing figure on a bank path is an estimate, the read path slack and the setup and
hold at the bank pins among them. The power and IR figures take the specification's 3 mW per bank,
which is an estimate too. The GDS holds each bank as an empty cell, which the chip's DRC and LVS
must treat as a black box.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the final layout of release 1.3
(``make r12-handoff`` writes those of 1.2 into ``build/r12/handoff``), each Liberty view in a layout
session of its own, and a manifest (``manifest.csv``) that names
each file, what it is, the run and stage stamp that made it, the commit of the checkout and the
file's SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``sheki_se.gds``
     - The routed and filled block with the kit's cells merged. The register files are empty cells
   * - ``sheki_se.lef``
     - Abstract: outline, signal pins on M4 and M5, supply pins on M9, M1 to M9 and the implant
       layers blocked over the die
   * - ``sheki_se.v``
     - The final netlist with the scan chains, without supply pins
   * - ``sheki_se_slow.spef``, ``sheki_se_fast.spef``
     - Parasitics of the routed block. The kit has one extraction rule set, so both are the same
       extraction, byte for byte, and the corners differ in their cells only
   * - ``sheki_se_full_slow.lib``, ``sheki_se_full_fast.lib``, ``sheki_se_reduced_slow.lib``,
       ``sheki_se_reduced_fast.lib``
     - Timing views of the functional modes at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), every arc
       taken from the clock pin of the mode's source
   * - ``sheki_se_shift_slow.lib``, ``sheki_se_shift_fast.lib``
     - Timing views of mode ``shift``, whose arcs run from ``scan_clk`` and ``apb_clk``. The
       functional views have no arc on ``scan_clk``, and the chip needs these to time its scan
       wiring to and between the elements, hold at FF above all
   * - ``sheki_se_full.sdc``, ``sheki_se_reduced.sdc``, ``sheki_se_shift.sdc``
     - The block's constraints of each mode as the layout tool writes them, with the port budgets
       resolved at the slow corner and without the input drivers
   * - ``sheki_se_clock_mux.sdc``
     - The chip-level clock mux constraints described above

The views were written from the mode's constraints without ``set_driving_cell``, which the timing
model would otherwise count into every arc, so the chip's own drivers and slews apply. Their setup
and hold checks include the block's 5% derate. Their delay arcs (clock to output and the clock
tree) do not, so the chip derates those as it derates its own cells. The reset pins carry recovery
checks against each clock that they release. The block's own constraints bound the same paths by
1 ns without clock latency instead, and so does the clock mux file for the chip.

``make check-views`` compares every Liberty view with the final netlist and its parasitics under the
same port conditions and the abstract with the final DEF, and its figures are in the run record
Hand-off views. The timing, power, IR drop and rate-switch results are in the table of targets and
results of the Sheki-SE README.
