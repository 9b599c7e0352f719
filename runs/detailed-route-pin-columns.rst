Row gap and bank pin columns
============================

These runs took the first full pass from global route to a clean detailed route. Each ran from the
floorplan on in a cache folder with 8 threads, on the RTL of commit a6edc74 for the last one and of
commit 7cb8178 for the others.

Row gap
-------

At the end of the trial netlist six gcell edges overflowed by one track each, five of them at the
west mouth of the 6.48 um gap between the macro rows and one on M6 over bank 0. The gap is the only
M2 and M4 lane from the west band into the pin channels, and the placer had filled it with cells.
The gap was widened to 10.8 um and covered by a soft placement blockage. A first try with a
placement blockage at 50% density stopped the detailed placement check, because the tap cells of the
gap's rows stand under it (DPL-9532).

::

   before  Total   3532233  952873  26.98%   3 / 0 / 6
   after   Total   3532042  952549  26.97%   1 / 0 / 1   (M6, capacity 3, usage 4, at x 61.6, y 90.1)

Full-rate setup at global route rose from +25.4 to +43.0 ps. One M6 edge over the west edge of bank
0 stayed one track short, and detailed routing was started on it.

Bank pin columns
----------------

The first detailed route ended after five rounds with 1,426 violations, all but a few dozen at two
x positions, 79.9 and 108.4 um: the west edges of the unflipped banks 1, 3, 5 and 7, where their pin
columns face the pin channels.

::

   Violations left: 676 Metal Spacing on M4, 312 Short on M4, 206 Lef58EolKeepOut on M4,
     50 Lef58EolKeepOut on M5, 46 Short on M6, 34 DeadEnd, 21 Cut Spacing on V5, ...
   30 at ( 108.37 41.85 ) - ( 108.53 43.08 ): more nets than tracks
   29 at ( 108.32 47.59 ) - ( 108.53 48.79 ): pins or wires hemmed in by obstructions or supply wires
   27 at ( 79.91 76.37 ) - ( 80.15 77.75 ): pins or wires hemmed in by obstructions or supply wires

The flipped banks' pin columns, which face the same channels from the other side, had none. Two
differences were found between the sides. The banks' own M5 straps started 0.6 um from the unflipped
banks' pins and 1.5 um from the flipped ones', so the straps were centred in the bank (two pairs
4.0 um apart, 1.76 um clear of both edges). That run ended with 1,478 violations in the same places,
so the straps were not the cause. The second difference is the M5 track grid. The banks stand on the
0.432 um grid, which is nine M5 tracks, so each unflipped bank's pins, 12 nm from its west edge, lay
exactly on an M5 track, while the flipped banks' pins fell 32 nm past one. Moving the unflipped banks
16 nm east, which puts their pins 16 nm before a track, the mirror image of the flipped banks, gave a
clean route:

.. list-table::
   :header-rows: 1

   * - Run
     - Violations after round 5
     - At the end
     - Detailed route wall time
   * - Pins on a track
     - 1,426
     - 1,426 (stopped, the count no longer fell)
     - 50 s
   * - Bank straps centred
     - 1,478
     - 1,478 (stopped)
     - 48 s
   * - Unflipped banks 16 nm east
     - 529
     - 0 after 11 rounds
     - 71 s

The last run has 538,381 um of wire and 846,664 vias. Its extracted timing (``make final``, one mode
and corner a session) is +40.1 ps of setup at full rate and +286.8 ps at reduced rate at SS, and
+17.1 ps of hold at FF, with no TNS. Standard-cell area is 14,412 um2, 62% of the core with the macros.

Not checked here: the one-track M6 edge was not cleared at global route, and the detailed router
closed it; whether the pin-column rule holds for another macro or track grid was not tried.
