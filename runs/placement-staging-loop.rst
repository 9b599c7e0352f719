First placements: the staging loop
==================================

The first placement of the full netlist (05:46, QUEUE_DEPTH 16, SS, ideal clocks, 5% derates and the
specification's uncertainty) missed the full-rate clock. Reduced rate passed.

::

   full     WNS  -45.1 ps   TNS  -28.6 ns
   reduced  WNS +146.0 ps   TNS    0

About 45 gate levels ran from each ingress port's descriptor FIFO read pointer through the head read, the
staging decision and the queue room test, into the slot manager's reference counts, the other ports' FIFO
counts and the queues' full flags. The staging decision of one port depended on the decision of the port
staging with it in the same cycle.

The RTL was changed to cut the loop into registered steps: the FIFO heads are registered with a thermometer fill
level, the slot table is written from the staging lane registers a cycle later, the second lane is worked out both
with and without the first lane's copies, the occupancy order is kept as pairwise differences in flops, the
reservation is registered, and the phase is decoded a cycle ahead into one-hot selects. Two further runs kept the clock mux cells under the clock pins as a
fixed group and kept the port buffers, which timing repair had been removing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Full WNS (ps)
     - Reduced WNS (ps)
   * - 05:46
     - first netlist
     - -45.1
     - +146
   * - 06:18
     - staging registered ahead
     - +59.4
     - +186
   * - 06:20
     - repair with 50 ps of setup margin
     - +94.3
     - +270
   * - 06:38
     - clock mux region under the clock pins
     - +77.4
     - +327
   * - 06:50
     - port buffers kept
     - +71.6
     - +278
   * - 07:07
     - scan pins paired above their chain strips
     - +93.9
     - +260

The worst full-rate paths now end at the egress data registers (SRAM read through the read crossbar, header
rewrite and check update) and at the scheduler's occupancy ranks. These figures use ideal clocks and
estimated wires, and the SRAM's typical view derated by 10%, so every path through a macro is an estimate.
Hold was not repaired at this stage.
