Power grid feed and strength
============================

The first whole sign-off run (``signoff-first-full-pass.rst``) failed the static IR drop: 11.0% on VDD
and 7.0% on VSS against 2%, with the workload's 99.9 mW (24 mW of it in the eight SRAMs at 3 mW
each). The configuration then fed each M9 supply pin at one point in its middle. Sign-off gives M9
0.401 ohm a square, so a 1.6 um strap has 0.25 ohm/um, and half a pin's current (about 9 mA)
running 68 um to its far end drops about 75 mV on the strap alone. The drop map of that run fell
from about 70 mV at the top and bottom rows to 36 mV beside the feed points.

The chip does not feed a hard block at single points: its own M9 straps run over the block's pins,
or its vias reach them along their length. The configuration now feeds every M9 pin at points 5.4
um apart from end to end, and ``doc/integration.rst`` asks the chip for that joint. The design was
not changed for this step. Each row below is ``signoff run --only power,ir`` on the layout named.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Layout and feed
     - VDD
     - VSS
     - Worst point
   * - Commit 432efc2, one point per pin
     - 11.05% (77.3 mV)
     - 7.05% (49.3 mV)
     - centre of bank 5 and bank 1
   * - Commit 432efc2, whole pins
     - 2.44% (17.1 mV)
     - 2.64% (18.5 mV)
     - centre of bank 1; the SRAM clock buffer of bank 5 in its pin channel
   * - Core M5 straps at 2.7 um, three bank strap pairs with the middle one at the bank's centre, whole pins
     - 2.25% (15.7 mV)
     - 2.33% (16.3 mV)
     - centre of bank 1
   * - Also M7 and M8 straps at 5.4 um
     - 0.87% (6.1 mV)
     - 1.01% (7.1 mV)
     - centre of bank 1; worst cells 3.3 and 4.9 mV at the SRAM clock buffers in the pin channels

With the whole pins fed the average drop is under 3 mV, and what is left sits at the banks. Sign-off
draws each bank's 3 mW at its centre, and the bank's M4 supply bars are 96 nm wide, so the bank
straps were first moved so that a pair stands at the centre. The rest of the drop is in the coarse
straps above: M7 straps 0.544 um wide had 16.2 um between M8 straps to carry a bank's current to
the M6 straps. The next layout halves the M7 pitch to 5.4 um and brings the M8 pitch, a layer that
carries no signals, from 16.2 to 5.4 um. That layout passes with about half the limit left, and
the average drop falls to 0.5 and 0.7 mV. It routed clean, and its full-rate setup at the slow
corner, from the flow's own extracted report, went from +50.3 to +30.2 ps, since M7 now carries
twice the straps.

The SRAM figures rest on the 3 mW per bank that the specification gives, drawn at each bank's
centre; the banks have no drawn view, so their own internal drop is not part of these figures.
