================================================
Run 08: parser inputs and lookup legs miss setup
================================================

1 Result
========

With chain heads and tails off the register port clock, the tree ran to
GDS with the Vt recovery stage added after the routed repair. Setup missed
by 44.7 ps at the slow corner, timed one corner at a time on the extracted
layout under the func constraints.

.. code-block:: text

   ttu_func SS  -44.7  g_lane[1]...u_filter.u_bank_a.u_ram/clk ->
                       g_lane[1]...u_table.u_subtable_0.u_clock_gate.u_icg/ENA
   ttu_func SS  -42.8  g_lane[0]...u_table.u_subtable_1.u_ram/clk ->
                       g_lane[0]...u_action.u_bank.u_clock_gate.u_icg/ENA
   ttu_func SS  -39.1  prs0_window[216] -> g_lane[0]...u_ingress.window[216]$_DFF_P_/D

2 Causes and fixes
==================

The lookup legs run from one SRAM's read data to the next SRAM's clock gate
enable. In the worst one, the launching SRAM's clock arrives at 344.6 ps and
the capturing gate's at 198.0 ps: the tree clocked the gates of some SRAMs
far earlier than others, and the gate's enable check loses that difference
on top of its 45.4 ps setup. The tree stage now compares, for each SRAM, the
worst slack at its inputs and gate enable with that at its outputs after
setup repair, and where the inputs have less it puts buffers ahead of the
gate's clock pin to move the SRAM's clock by half the difference.

The parser input ``prs0_window[216]`` enters on the west edge at
(0.24, 151.3) um, and its register stood at (199.2, 238.4) um, pulled
towards the logic that it feeds. Six inverters carried the input across
the core in 190 ps, against 211 ps left by the 435 ps input budget, and the
register's clock came 26 ps before the mean. Every port buffer, and the
registers that a parser input feeds directly, are now set beside their pins
and held there through global placement; the register's fan-out then has
the whole cycle.

The Vt recovery stage took the SLVT share from 20.5% to 12.0% with setup and
hold unchanged.

===================================  ======  ======
Routed layout                        Run 05  Run 08
===================================  ======  ======
Standard cells                       49,275  44,055
Worst setup, SS (ps)                 -35.4   -44.7
SLVT share                           24.5%   12.0%
===================================  ======  ======

3 Not checked
=============

The sign-off command did not run on this layout. The flow's own report,
with both corners in one session, gave -44.8 ps, within 0.1 ps of the
separate reading.
