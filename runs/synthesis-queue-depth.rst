Queue depth from the first syntheses
====================================

The first syntheses of the whole element at the real clock (full mode, SS, registers kept for scan and
equivalence) were run at the planned queue depth of 32 and at the smallest allowed depth of 16.

.. list-table::
   :header-rows: 1

   * - RTL state
     - QUEUE_DEPTH
     - Cells
     - Registers
     - Area (um2, with 2,201 of macros)
   * - 05:42
     - 32
     - 73,644
     - 15,012
     - 12,596
   * - 05:43
     - 16
     - 65,438
     - 13,188
     - 11,364

The plan expected about 34,000 synthesized cells and 50,000 placed instances. Registers came out close to the
plan's 13,800, but ASAP7 has no multiplexer cell, so the write and read multiplexers of the queues, descriptor
FIFOs, alignment buffers and crossbars map to AND-OR trees. By unit at depth 32 the ingress ports held
22,700 cells (11,600 of them in the descriptor FIFOs), the scheduler 20,600 (17,200 in the queues), the slot
manager 9,500 and the APB registers 8,400. Nothing was added to reach a size.

No depth between 16 and 40 comes near 50,000 placed instances, and throughput does not depend on the depth, so
the smallest allowed depth, 16, was chosen. It places at about 82,000 instances with taps, port buffers and repair
buffers, against 94,000 at depth 32 (placement runs of 07:07 and 07:13). Both stay under the specification's
ceiling of 100,000 cells.
