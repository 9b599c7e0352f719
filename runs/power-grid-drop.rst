Power grid: static drop before the clock tree
=============================================

The first grid (M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 and M8 at 21.6 um, M9 at 21.6 um with the
block's supply pins) was checked on the placed design with the router's grid analysis, with an activity of 0.1
on every net, each SRAM at its Liberty power (5.5 mW, above the 3 mW of the specification) and VDD fed at points
every 10.8 um along each M9 strap. These runs were scratch sessions on the 07:07 placement, not make targets.

.. list-table::
   :header-rows: 1

   * - Grid
     - Average drop
     - Worst (clock mux left out)
     - Pins over 2%
   * - M7 and M8 at 21.6 um (first)
     - 5.3 mV
     - 4.34% (bank 5)
     - 4,766
   * - M5 over the banks at 2.7 um
     - 5.0 mV
     - 4.12%
     - 4,799
   * - M7 at 10.8 um
     - 3.4 mV
     - 3.40%
     - 22
   * - M7 at 10.8 um, M8 at 16.2 um (kept)
     - 2.3 mV
     - 2.82%
     - 13

The drop collected in the pin channels of the top bank row, where the coarse M7 straps were too far apart to
carry current from M8 down to the M6 straps over the macros. Halving the M7 pitch removed almost all pins over
2%, and a closer M8 pitch brought the average down further. The remaining pins over 2% are in the inner banks
(2.1 to 2.2% at 5.5 mW, so about 1.2% at 3 mW) and next to the clock mux's test mux cell, which drives all
9,269 clk_core sinks before the clock tree is built. That figure has no meaning before the tree.

Nothing here is the sign-off figure: the drop is judged by the sign-off command with the specification's 3 mW
per SRAM and the feed at the M9 pins once the design is routed.
