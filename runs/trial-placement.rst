Trial netlist: placement and sign-off
=====================================

The trial netlist ends at detailed placement. ``make place`` was run on a clean clone of commit 73eacf2
(``build/`` empty at the start, 58 s on 6 threads) and gave the same figures as the working tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - synthesized cells, registers
     - 74,495 cells, 14,809 registers
   * - placed instances (taps, port buffers and repair buffers included)
     - 83,213
   * - die, core
     - 178.58 x 138.78 um, 174.26 x 134.46 um (1.30:1)
   * - utilization
     - 53% at the floorplan, 60% after placement
   * - threshold voltages of the placed cells
     - LVT 15,465, RVT 62,929, SLVT 4,811 (5.8%)
   * - full rate, SS, ideal clocks
     - WNS +79.2 ps, TNS 0
   * - reduced rate, SS, ideal clocks
     - WNS +245.2 ps, TNS 0

The worst full-rate paths run from the input register of an ingress port through the header check into the
discard flags of its descriptor FIFO::

   Startpoint: g_ingress[5].u_port.beats[0][61]$_DFF_P_
   Endpoint: g_ingress[5].u_port.u_fifo.discards[10]$_DFFE_PP_
   g_ingress[5].u_port.u_fifo.discards[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  938.89  859.66   79.22 (MET)

The repair keeps 50 ps of setup margin for the clock tree and the routes, and leaves every cell with slack
to spare in RVT to save leakage, so three quarters of the cells are RVT although synthesis maps almost all to
LVT. That share is open to review at the first full pass, where leakage and hold are judged.

A whole sign-off run on this placed layout (``signoff run signoff/sheki_se.toml -D layout=place``, 11 min)
passed lock, design, bench, coverage, gate simulation of the synthesized and placed netlists, size,
equivalence, the RTL comparison, structure, crossings, placement, macros, grid and goals. Antenna checks
have nothing to judge on ASAP7. Everything that needs a clock tree, routing, extraction or a GDS was open
and stands in ``signoff/pending``.

Not run at this stage: clock tree synthesis, hold repair, routing, extraction, timing at the fast corner,
power and static IR drop, DRC and LVS. A clock tree trial on this placement (a scratch session, not a make
target) measured 431 ps of insertion from the clock pins, over the 420 ps limit, with 123 ps from the pins
to the mux output where the plan allows 95 ps. The clock tree check failed on it as it should. The flow's own
clock tree stage meets the limits (``clock-tree-global-route.rst``).
