Clock tree and global route
===========================

The clock tree and global route stages were added after the trial placement and judged at global route.
``make global_route check-clock-tree`` on a clean clone of commit 7b38ee2 took 4 min 4 s from nothing and
gave the figures below, the same as the working runs.

Register file clock pins
------------------------

The first tree hung the SRAM clock pins straight on the nearest register leaf. Each pair of banks then put four
25 fF pins on a leaf buffer that already drove 35 flops (123 fF and 229 ps of slew), the banks were clocked
at 362 ps against 240 ps at the flops, and hold missed by 49 ps at the read address pins. The pins are now taken
off the net before the tree is built, and each bank gets a leaf buffer of its own fed from the parent net of the
nearest register leaf, so the banks sit at the leaf level of the register tree.

Mux path
--------

A trial tree in a scratch session had given 431 ps from the clock pins with 123 ps from the pins to the mux
output, and the clock tree check failed on it. On the placement of this commit the mux path reads 81 ps (pin
buffer 17 to 20 ps, clock gate 12 to 14 ps, OR 16 to 18 ps, test mux 21 to 25 ps), inside the 95 ps of the plan.
Its weak point is the test mux cell driving the tree root: with the root moved by hand 54 um away, the mux
output read 92.8 ps. The tree stage now stops unless the root is a single buffer within 10 um of the mux output.
The 123 ps of the trial did not come back with the trial's own settings, so its cause is not established.

Congestion
----------

With 25% of the tracks held back on every layer, 128 gcell edges overflowed, 99 of them on M6, the only
horizontal layer over the macros, at the west edge of banks 0 and 4 where the write data crosses the macro
column and funnels into the gap between the macro rows. M5 to M7 have no cell pins over the macros, so their
reserve went down to 10%. Six edges still overflow by one track each at the west mouth of the row gap and over
bank 0. More rounds, routing without timing weights and no reserve on M6 did not clear them. The next step is a
floorplan change (a keep-out strip west of banks 0 and 4 at the row gap, or a wider gap), so detailed routing has
not been started.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - setup, full rate, SS
     - +25.4 ps, TNS 0
     - met
   * - setup, reduced rate, SS
     - +233.5 ps, TNS 0
     - met
   * - hold at FF, full and reduced
     - +17.5 ps and +17.2 ps, TNS 0
     - met
   * - clk_core skew, both modes
     - 34.9 ps
     - at most 80 ps
   * - insertion from the mux output
     - 248.2 ps
     - at most 350 ps
   * - insertion from the clock pins, full and reduced
     - 329.2 ps and 330.4 ps
     - at most 420 ps
   * - overflow
     - 6 gcell edges, one track each
     - 0 (not met)
   * - buffers added
     - 504 clock, 3,302 hold at the tree, 130 hold at global route
     - none

The timing figures use the global router's parasitic estimate, one corner per session, and the SRAM's typical
view derated by 10%. The clock tree check estimates wires from placement. None of them is a sign-off figure.
The port clock gates are not at the first branch level: the tree builder hangs the ingress gates four buffers
and the egress gates five buffers below the mux output. That is open.
