Protocol models
===============

The two Murphi models of ``doc/protocol.rst`` were run with ``make model`` (rumur 2025.02.02, two threads)
before the scheduler RTL was relied on.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - link
     - 17,558
     - 41,298
     - 0.1 s
     - pass
   * - pipeline
     - 3,528,998
     - 15,189,416
     - 147 s
     - pass
   * - pipeline, fairness
     - 1,657,507
     - 6,421,590
     - 62 s
     - pass

With the lone-reset sequence as first written, the link model deadlocked after 440 states. After a core reset
an element's credit limits return to the default, and it returns that many credits as soon as it starts. On a
link that the fabric runs below the default, the upstream's counter saturates at its lower downstream limit
while the element counts the default, so once software writes the lower limit back, held plus upstream never
settles at the limit. The sequence now rewrites the element's configuration and then resynchronizes its own
inputs as well as the neighbor inputs that it feeds.

A second counterexample (262 states) let an input owe a credit while the element reported drained, so that
the pulse could reach a neighbor whose clock was stopped for the switch. Drained now also needs every input
to owe nothing.

The fairness run also passes with the reservation token switched off, because two ports cannot starve a
multicast head at this size. That case is left to the testbench's hot-spot run.
