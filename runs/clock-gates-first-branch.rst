Port clock gates at the first branch level
==========================================

The specification (section "Clocking") puts the 16 port clock gates, ``u_gate`` of each ingress port on
the west edge and of each egress port on the east edge, at the first branch level of the clk_core tree.
In the layout of ``runs/clock-tree-global-route.rst`` the tree builder hung the ingress gates four
buffers and the egress gates five buffers below the mux output.

Cause
-----

The tree builder takes the gates as sinks of the one tree from the mux output and places each where its
own registers are, at the port edge. The trunks that reach an edge serve the ungated registers there
too, so every gate lands below three or four levels of them. No option of the builder puts a gate at a
given level, and with ``-clk_nets`` the builder leaves the branches unbalanced against each other.

Fix
---

``flow/clock_gates.tcl``, sourced by ``flow/cts.tcl`` before the tree, builds the top of the tree by
hand:

- A root buffer (BUFx16f, SLVT) beside the mux output takes every load of the mux.
- The port gates stay on the root net, sized to ``CLOCK_GATE_CELL`` (ICGx4, SLVT) and placed 4 um from
  the root on the side of their registers. The builder had sized them to ICGx8DC before.
- Each gate drives a trunk of its own: BUFx12f repeaters 35 um apart along the north band to above the
  middle of its registers, then down to that middle. Ingress 7 and egress 7 get five repeaters,
  ingress 0 and egress 0 two.
- Every other sink moves to an ungated top buffer on the root net.
- ``clock_tree_synthesis -clk_nets`` builds one tree below each trunk end, one below the ungated top and
  one on each source clock's port, and leaves the root net alone.

``flow/cts.tcl`` then hangs each register file on the nearest leaf of the ungated tree and balances the
17 branches. A branch whose mean arrival at SS is 7 ps or more before the latest branch gets a BUFx4f
right below its gate or top, one a round. The final layout has 51 of them. The root, gates, repeaters,
tops and delay buffers are set dont_touch, so that later repair does not undo the balance. The settings
are the ``CLOCK_GATE_*``, ``CLOCK_TRUNK_*``, ``CLOCK_DELAY_BUFFER`` and ``CLOCK_BALANCE_*`` lines of
``flow/config.mk``. ``make check-clock-tree`` now also reports each gate's depth, counted as the buffers
between the mux output and the gate, the root buffer included::

   FIGURE clock_gates_full_slow 16
   FIGURE clock_gate_depth_full_slow 1 to 1

Runs
----

All runs started from one placement, the one that ``runs/clock-tree-global-route.rst`` and the first
whole sign-off run used. It was kept with make's ``-o`` on the placement database, because the register
file views at SS and FF landed during this work and would otherwise have rerun synthesis. The stages from
the clock tree on read the new views. The "before" column is the unchanged clock tree script on that
same placement, taken through the same stages. Each run used 4 threads. From the tree to the final
views took about 8 minutes, and a run of ``make check-clock-tree`` about 13.

.. list-table:: Attempts
   :header-rows: 1
   :widths: 22 78

   * - Attempt
     - Result
   * - 1: gates beside the root, trees built by the builder from each gate, 62 delay buffers
     - At global route: skew 39.3 ps at SS and 32.7 at FF, 250.4 ps from the mux output, port registers
       12.4 ps below and 15.7 above their mean. The builder ran the gated trunks straight across the banks
       and the row gap. Six gcell edges exceeded their adjusted capacity (three before), and detailed routing left 27
       violations, all on read data nets at the bank pin columns (x 79.9 and 108.4 um) and at 129.9 um,
       so the extraction after fill stopped (RCX-0577). The before flow routed clean on the same
       placement.
   * - 2: as 1, with one trunk buffer a gate in the north band above the middle of its registers
     - No overflow, a clean route, 38 delay buffers. Extracted, the far branches came out up to 40 ps
       early: skew 61.7 ps at SS, port registers 24.6 ps below and 27.7 above their mean. The trunk
       buffer and the last delay buffer each drove a single wire of 65 to 123 um, which the tree stage
       estimated slower than the extraction showed.
   * - 3: as 2, with repeaters every 35 um along each trunk (kept)
     - Figures below.

Two variations of attempt 3 were tried at global route and dropped. BUFx8 repeaters 40 um apart with
sink clusters of at most 40 um cut the tree power by 5% but put the latest register 28 ps later.
BUFx12f repeaters with the 40 um clusters raised the tree power by 5%.

.. list-table:: Extracted final layout (``make check-clock-tree`` with the final SPEF; ps)
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Target
   * - Buffers between the mux output and a gate
     - 4 to 5
     - 1 (the root buffer)
     - first branch level
   * - Skew over every clk_core register and register file pin, SS / FF
     - 13.7 / 12.4
     - 35.2 / 26.0
     - at most 80
   * - Insertion from the mux output, SS / FF
     - 204.0 / 134.0
     - 236.5 / 154.2
     - at most 350
   * - Insertion from the clock pins, full SS / FF
     - 280.7 / 181.3
     - 313.9 / 202.0
     - at most 420
   * - Insertion from the clock pins, reduced SS / FF
     - 281.9 / 181.9
     - 315.7 / 202.9
     - at most 420
   * - Port registers below / above their mean arrival, SS
     - 7.8 / 4.6
     - 14.9 / 11.4
     - within 30
   * - Port registers below / above their mean arrival, FF
     - 5.6 / 4.5
     - 9.4 / 7.7
     - within 30
   * - Setup, full, SS (flow's final timing)
     - +37.9
     - +52.2
     - met
   * - Hold at FF, full and reduced (flow's final timing)
     - +19.1
     - +18.7
     - met
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells of the clk_core tree
     - 405
     - 787
     -

.. list-table:: Earlier estimates of the same layouts (ps)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Tree stage, ``make check-clock-tree``: skew SS / FF
     - 39.2 / 42.4
     - 52.7 / 52.1
   * - Tree stage: from the mux output, SS / FF
     - 258.4 / 193.6
     - 304.6 / 220.5
   * - Tree stage: from the clock pins, full SS / reduced SS
     - 337.7 / 340.7
     - 385.8 / 389.2
   * - Global route: skew SS / FF
     - 21.1 / 20.5
     - 32.8 / 23.8
   * - Global route: port registers below / above their mean, SS
     - 9.3 / 8.3
     - 9.0 / 13.4
   * - Global route: setup full SS, hold FF full / reduced
     - +31.5, +20.0 / +20.0
     - +31.0, +18.0 / +17.6

The port register figures come from a walk of our own: every flop with a combinational path from an
ingress or egress input, or to such an output, 1,057 of them, timed at the clock pin in mode ``full``
with ``scan_enable`` held. The clock gates are left out. At the tree stage, the check prices clock wires
at the platform's 51 ohm/um, and the latest register then comes 34 ps inside the limit of 420 ps. On
the extracted layout it is 106 ps inside.

The gates now see the clock about 180 ps before their registers, against 40 to 70 ps before, and the
enable paths lose the difference. The worst gating check at SS, on an ingress enable, went from +252.3
to +166.9 ps, extracted.

Clock-tree power
----------------

Power was taken with ``report_power`` in OpenROAD at TT (the kit's TT libraries and the register file's
typical view) on the final DEF and extracted SPEF, at full rate, 1 GHz. The figure is the internal,
switching and leakage power of every cell from the mux output down to the registers: the root, the gates,
repeaters and delay buffers, the tree builder's buffers and the register files' clock buffers. Switching
power counts the wires and the clock pin capacitance of the registers, which is booked to the buffer that
drives them. It leaves out the registers' own internal clock power, the same in both layouts because
the same registers sit behind the same gates, and the source clock trees and mux cells, which did not
change. Each gate's output got ``set_power_activity`` with the duty of its enable (2d transitions a
cycle), and OpenSTA carries that down the buffers below it.

The duties come from RTL simulations of the testbench, with a bound monitor that counts the rising
edges at which each gate's enable is high:

- Sustained: run ``workload``, over its measured window of 2,000 cycles at 512 Gb/s. Every enable is
  high on every edge.
- Idle ports: run ``hotspot``, over its first recording window of 1,642 cycles (a burst to output 0,
  then ports 1 to 4 at full rate). Ingress enables are high 0% (port 0), 94 to 96% (1 to 4) and 3%
  (5 to 7). Egress enables are high 66% (output 0) and 45 to 46% (1 to 7).
- All idle: every enable low. This duty was set, not simulated.

.. list-table:: Clock-tree power at TT, full rate (mW)
   :header-rows: 1

   * - Workload
     - Before
     - After
     - Of which below the gates, before / after
   * - Sustained
     - 4.13
     - 5.63 (+36%)
     - 2.04 / 3.60
   * - Idle ports (hotspot)
     - 2.98
     - 3.76 (+26%)
     - 0.99 / 1.76
   * - All idle
     - 1.89
     - 2.01 (+6%)
     - 0.01 / 0.02

The duties are exact for the RTL, whose enables the netlist keeps. The power is an estimate: it rests on
the libraries' tables at TT and on one extraction. The gates at the first branch level cost clock power
in this floorplan. Before, each gate already sat just above its leaf buffers, and the trunks above it
also served the ungated registers at the same edge. Those trunks keep running for the ungated
registers, and each port now has a trunk of its own besides. Every port idle saves nothing that the old
tree did not save.

Not checked
-----------

Sign-off was not run to the end on this layout: its ``clocks`` check alone, pointed at this build, had
not finished after 45 minutes and was stopped. The port register spread above is the walk described,
not sign-off's figure. The layout came from the kept placement, not from a synthesis with the new register
file views, so a clean build may move the figures by a few ps.

Correction
----------

The power figures above priced the ungated tree at about a third of the clock rate. The timer gives
the mux output the activity that it carries from the source clocks through the mux gates, about 0.71
transitions a cycle in mode ``full``, and the scratch script that made the table set only the gates'
outputs. ``make clock-power`` (``scripts/clock_power.tcl``, committed with release 1.2) sets the mux
output to the clock rate, and on the final layout of release 1.1 it gives 9.35 mW sustained, 7.37 mW
with idle ports and 5.56 mW all idle. The same script without that setting gives 5.79, 3.81 and 1.97
mW there, close to the "after" column above. The before and after columns were not measured again,
since neither layout is kept; ``runs/release-1.2.rst`` compares release 1.1 with release 1.2 by the
corrected method.
