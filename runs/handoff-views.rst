Hand-off views
==============

The release run of commit a3d3301 (``release-1.0.rst``) built the views from its own final layout and
checked them in the same way: every arc of the six views within 0.6 ps of the netlist, and the LEF equal
to the DEF on all 1,187 pins. The record below is of the first build of the views.

The hand-off views were built and checked on a copy of the final layout of the clean-clone build of
commit 6b0a31c, the layout that the whole sign-off run judged. The checkout was commit b8c1b20 with
the hand-off changes in its working tree, so the register files were timed with the scaled register
file views of that commit, and the block's constraints carried no derate of their own for the
macro. make was given ``-o`` for every stage database and stamp, so that no layout stage ran
again::

   make -j2 handoff check-views check-views-case check-mux-constraints check-mux-constraints-case \
     BUILD=... NUM_CORES=2 -o BUILD/final/sheki_se.odb -o BUILD/final/sheki_se.gds ...

The six layout sessions of ``make handoff`` (full, reduced and shift at SS and FF) took under a
minute together, and the whole command under three minutes. Each session wrote its Liberty view
from the block's constraints without the ``set_driving_cell`` lines. Each warned, as the layout tool
always does here, that the timing model leaves out path exceptions given with ``-through`` or ``-to``
and may be too tight (the message is kept with the tool notes in ``tools/``).

Every such exception in the block's constraints lies between registers inside the block (into the
synchronizer first stages, and between the register groups of the APB bridge), so no port path is
under one, and the comparison below finds no port arc tighter than the netlist.

What was compared
-----------------

For each mode and corner the check times the hand-off netlist with the corner's libraries, the
hand-off SPEF and the mode's hand-off SDC in the layout tool, and reads the Liberty view in OpenSTA
as the one cell of a wrapper. Both sides take the same port conditions: every clock ideal at its pin
with no slew, no input slew, 10 fF on every output, no uncertainty, and each port at delay 0 from the
clock pin of its mode (apb_clk for the APB pins and chain 15). From the port slacks it takes, per port
and data edge, the setup and hold requirement of every input, the late and early clock to output of
every output, and the capacitance at each clock pin, 4,606 figures a run, with 114 untimed on both
sides (unread inputs, and the reset pins' hold and falling edge). A figure agrees within 1% or 2 ps,
a capacitance within 1% or 0.01 fF, and the reset pins within 2 ps, since they reach registers of
several clocks and their figures are no single arc's size.

.. list-table:: Worst view minus netlist (ps, capacitance in fF)
   :header-rows: 1
   :widths: 16 14 14 16 16 12 12

   * - Run
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
     - Clock pins
     - Result
   * - full, SS
     - -0.01
     - -0.01
     - +0.50 (egress0_data[10])
     - -0.47 (ingress5_credit)
     - 0.0000
     - pass
   * - full, FF
     - -0.01
     - +0.01
     - +0.53 (ingress5_credit)
     - -0.20 (egress0_data[15])
     - 0.0000
     - pass
   * - reduced, SS
     - -0.01
     - +0.01
     - +0.49 (egress7_data[1])
     - -0.45 (ingress5_credit)
     - 0.0000
     - pass
   * - reduced, FF
     - -0.01
     - -0.01
     - +0.54 (ingress5_credit)
     - -0.20 (egress0_data[15])
     - 0.0000
     - pass
   * - shift, SS
     - -0.03 (apb_reset_n)
     - 0.00
     - +0.53 (ingress5_credit)
     - -0.38 (egress0_data[33])
     - 0.0000
     - pass
   * - shift, FF
     - -0.03 (apb_reset_n)
     - 0.00
     - +0.38 (ingress4_credit)
     - -0.10 (egress0_data[36])
     - 0.0000
     - pass

The clock to output of the views is about 0.5 ps later on the late side and earlier on the early
side than the netlist's, so the views are the pessimistic side. The abstract agreed with the final
DEF in every figure::

   FIGURE layout size: LEF 178.470 by 138.780 um, DEF 178.470 by 138.780 um
   FIGURE layout pins: 16 shapes over the die on M9 in both views
   FIGURE layout pins: 528 shapes on the east edge on M4 in both views
   FIGURE layout pins: 128 shapes on the north edge on M5 in both views
   FIGURE layout pins: 529 shapes on the west edge on M4 in both views
   FIGURE layout obstructions: M1 M2 M3 M4 M5 M6 M7 M8 M9 blocked over the die in the LEF and occupied in the DEF; LVTN LVTP RVTN RVTP SLVTN SLVTP blocked in the LEF, not compared
   RESULT layout: PASS, 1187 pins, 0 differences

How the views treat derates and reset pins
------------------------------------------

The first comparisons, with OpenSTA timing the netlist in mode full at SS, took the netlist with the
mode's 5% derate and the views as read. Inputs agreed, and every clock to output was 5% off
(ingress5_credit, 587.9 ps in the netlist against 559.7 ps in the view). Without the derate on the
netlist side, outputs agreed and the input checks were 17 to 21 ps apart. The views fold the derate into their setup and hold checks and leave their delay
arcs nominal, for the reading session to derate as it derates its own cells. The view side of the
check therefore applies the mode's derate, as the chip will, and the integration notes say so.

The views also time the reset pins against their clocks, as recovery checks, while the block's
constraints bound those paths by 1 ns without clock latency. The setup figure of apb_reset_n in mode
full at SS was 470.3 ps in the view and 55.2 ps in the netlist under that bound. The netlist side of
the check leaves the bound out for the reset pins, and they then agree within 0.03 ps. The clock mux constraints give the chip the
block's bound.

Cross-check in OpenSTA
----------------------

The same comparison with OpenSTA timing the netlist, in mode full at SS, agreed within 0.65 ps
everywhere but at ``apb_psel``, whose hold differed by 7.1 ps (rising) and 8.9 ps (falling). There
OpenSTA takes 34.9 ps through ``AO332x1_ASAP7_75t_R _110044_`` on the early path, where the layout
tool takes 26.6 ps, and the view follows the layout tool, which asks for the longer hold. The check
therefore times the netlist with the layout tool, which wrote the views and closed the layout.

Port budget reference
---------------------

The hand-off sessions now read the parasitics before the constraints, so the port budgets' reference
register is chosen on the extracted clock tree. It moved from ``g_ingress[0].u_port.beats[0][51]``
to ``g_ingress[3].u_port.beats[3][0]``, whose mean arrival at SS in mode full is 246.9 ps against
243.4 ps, so every clk_core port budget in the hand-off SDC starts 3.5 ps later. The flow's own
timing reports still read the constraints before the parasitics.

Failing cases
-------------

``make check-views-case`` moves one arc and one pin in copies of the views, made in the build folder
by ``scripts/bad_view.py`` from the rules in ``tests/cases``, and the check must reject exactly
those::

   FAIL full_slow ingress3_data[17] setup_rise: view -50.72, netlist -70.72, off by 20.00 (limit 2.00)
   view case views_moved_arc: failed as expected on full_slow ingress3_data[17] setup_rise
   FAIL layout pin egress5_valid: position or layer differs, LEF M4 (178.386 36.624) (178.470 36.648), DEF M4 (178.386 36.144) (178.470 36.168)
   view case views_moved_pin: failed as expected on layout pin egress5_valid

Clock mux constraints
---------------------

``make check-mux-constraints`` read the chip-level file with no warning in each mode on the block
alone, and in mode full under a wrapper instance::

   mux constraints: mode full, instance '', clk_core from clk_fast at u_clock_mux.u_test_mux.u_select/Y, test_mode at 0, scan_enable at 0
   mux constraints: mode reduced, instance '', clk_core from clk_slow at u_clock_mux.u_test_mux.u_select/Y, test_mode at 0, scan_enable at 0
   mux constraints: mode shift, instance '', clk_core from scan_clk at u_clock_mux.u_test_mux.u_select/Y, test_mode at 1, scan_enable at 1
   mux constraints: mode full, instance 'u_se', clk_core_u_se from clk_fast at u_se/u_clock_mux.u_test_mux.u_select/Y, test_mode at 0, scan_enable at 0

Its case misnames one synchronizer in a copy, and the check fails on the warning that names it::

   FAIL mux constraints full: the read was not clean
   [WARNING STA-0363] pin 'u_clock_mux.u_rate_synch.first_stage*/D' not found.

Not checked
-----------

The GDS is copied from the merge and not compared with the DEF, and the implant layers of the
abstract are not compared, since the DEF does not show them. The two SPEF files are one extraction
and were compared only by their SHA-256. The views are those of the layout of commit 6b0a31c. The
layout rebuilt at commit 1f3e2ee for the scaled register file views needs ``make handoff
check-views`` again before its views are handed off.
