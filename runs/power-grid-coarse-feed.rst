Static IR drop with a coarse feed
=================================

The block meets the specification's 2% per rail with every M9 supply pin fed at points 5.4 um apart
along its length (0.87% VDD, 1.01% VSS, ``power-grid-feed.rst``). A chip may give less than that.
This record estimates the drop for a feed like a bump array: one point per rail every 50 um in x and
y, the two rails' grids half a pitch apart in x, each point on the nearest M9 pin of its rail. It
gives 12 VDD points and 9 VSS points over the 178.47 x 138.78 um die.

``make ir-coarse`` writes that configuration with ``scripts/coarse_feed.py`` (into
``build/ir_coarse``) and runs the sign-off command's ``ir`` check alone with it, on the final layout,
the workload's power and 3 mW in each register file. The committed grid was run on the final layout
of commit 1f3e2ee. It is an estimate for the chip team, outside
the block's verdict, which keeps the committed feed.

Runs
----

The committed grid has M9 straps of 1.6 um, one pair every 21.6 um. Two variants widened M9 alone,
in a scratch copy of the flow (``flow/pdn.tcl``, M9 stripe line changed, layout rebuilt at 4 threads
from the power grid on), since M8 and M9 carry power only and the signal layers do not change.

::

   committed grid:  fail drop/VDD: 3.4596 % (at most 2), 24.2 mV at u_cell_buffer.g_bank[1].u_sram.u_macro (84.116, 92.544)
                    fail drop/VSS: 3.4544 % (at most 2), 24.2 mV at u_cell_buffer.g_bank[5].u_sram.u_macro (84.116, 46.8)
   M9 3.2 um/10.8:  fail drop/VDD: 2.0031 % (at most 2), 14 mV at u_cell_buffer.g_bank[1].u_sram.u_macro (84.116, 92.544)
                    fail drop/VSS: 2.0599 % (at most 2), 14.4 mV at u_cell_buffer.g_bank[1].u_sram.u_macro (84.116, 92.16)
   M9 4.0 um/10.8:  pass drop/VDD: 1.688 % (at most 2), 11.8 mV at u_cell_buffer.g_bank[1].u_sram.u_macro (84.116, 92.544)
                    pass drop/VSS: 1.8493 % (at most 2), 12.9 mV at u_cell_buffer.g_bank[1].u_sram.u_macro (84.116, 92.16)

.. list-table:: Worst static drop with one point per rail every 50 um (estimate)
   :header-rows: 1

   * - M9 straps, per rail
     - M9 share of the die
     - VDD
     - VSS
   * - 1.6 um every 21.6 um (committed)
     - 15%
     - 3.46%
     - 3.45%
   * - 3.2 um every 10.8 um
     - 59%
     - 2.00%
     - 2.06%
   * - 4.0 um every 10.8 um
     - 74%
     - 1.69%
     - 1.85%

Release 1.3
-----------

``make ir-coarse`` now takes the 1.3 sign-off configuration. It ran on the working build at commit
58b12cb, whose 1.3 DEF, netlist and SPEF equal those of the release run of commit 9492fac byte for
byte, and gave nearly the figures of commit 1f3e2ee, since the grid and the banks' 3 mW are the same::

   FAIL  ir           0 of 2 items passed, 546 s
           fail drop/VDD: 3.4369 % (at most 2), 24.1 mV at u_cell_buffer.g_bank[1].u_sram.u_macro (84.116, 92.544)
           fail drop/VSS: 3.4494 % (at most 2), 24.1 mV at u_cell_buffer.g_bank[5].u_sram.u_macro (84.116, 46.8)

The M9 variants were not run on the 1.3 layout.

Cause and what it costs
-----------------------

The worst point is the middle of the bank array, about 30 um from the nearest feed point of either
rail, where 3 mW a bank comes up through the bank straps. With points 50 um apart the current has to
spread sideways, and the 1.6 um M9 straps are the only vertical path of low resistance above M7, so
most of the extra 2.6% lies on M9 between the points. M9 straps of 4.0 um every 10.8 um per rail hold
the drop under 2% with that feed. They cost no signal track: the block routes signals on M2 to M7
only, M8 and M9 carry nothing but power, and the abstract already blocks M9 over the whole die. The
cost is to the chip, which sees 32 M9 supply pins of 4.0 um instead of 16 of 1.6 um and must land its
feed on them.

The committed grid is unchanged: the integration notes ask for the feed along every pin, with which
the block has 0.87% and 1.01%. The chip adds its own drop on top of either figure. Not run: the M9
variants through sign-off's other checks (DRC on the wider M9, LVS, timing), which a change of the
committed grid would need.
