Mutants: the first draw
=======================

The first mutant run followed the first landing at which all twelve testbench runs passed
(``signoff run signoff/sheki_se.toml --only mutants -j 4``, RTL and testbench as of 07:20, 8 min 47 s).

::

   FAIL  mutants      1 of 2 items passed, 524 s
         fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The draw over all modules passed with two survivors. Seven control mutants survived: a stuck discard flag
on a single-entry descriptor FIFO, the reservation token's search for the next waiting port, the
``unstaged`` and ``withdraw`` terms of a cut cell, the owed-slot term of acceptance, the case of a pointer
queue that is written and read in the same cycle, and the reset value of a FIFO fill level. Each is a
behaviour that the runs did not reach, not a fault of the design.

The testbench gained checks for each: an enqueue and a select of one queue in one cycle, the token passed
among three ports that wait for the same queues, cells cut before and after their staging, and resets in
mid-traffic with full descriptor FIFOs. The design was not changed for any survivor.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - 07:20, first draw
     - pass, 2 survivors
     - 13 of 20 (fail)
   * - CI on commit 73eacf2, after the new checks
     - 28 of 30 (pass)
     - 16 of 20 (pass)

The survivors left in the CI run are a grant path of the slot allocator that only changes which free slot a
port gets (survivor 0), a compare of the occupancy ranking (3), two terms of the counters' saturation flags that
need 65,535 or 2^32 - 1 events (91, 104), the APB response data register, whose mutant only moves the moment a
count is sampled within one access (95), and the owed-slot term of acceptance (100), which needs a second cell to
arrive while its port still owes a slot, a case that no stimulus found so far reaches. They are listed here as
weaknesses of the testbench.
