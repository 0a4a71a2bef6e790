==================================
Run 04: first whole sign-off run
==================================

1 Result
========

The sign-off command ran every check on the routed layout of run 03 in
15 minutes 50 seconds on 10 cores. Twenty-three checks passed, among them
gate-level simulation of every testbench run on the synthesized and final
netlists (BIST and the virus workload included), equivalence, crossings,
routing, LVS by pin tracing, power (238.8 mW) and static IR drop (1.57%, or
11.0 mV, against 2.4%). Six failed; their report lines follow.

.. code-block:: text

   FAIL  structure    fail unread_input: 16 unread inputs not listed under
                      [[allow]] what = "unread_input": prs0_itag[12], ...
   FAIL  electrical   fail port_buffers: 33 ports meet logic with no buffer
                      or pad between: prs0_valid, prs1_valid, s_axi_araddr[0], ...
   FAIL  slack        fail setup/func/SS: -0.045581 ns, scan_in[8] to
                      g_lane[1].g_used.u_lane.u_delay.window_line[164]$_DFF_P_/SI
                      fail hold/func/FF: -0.004122 ns
                      fail hold/shift/FF: -0.006668 ns
   FAIL  drc          fail rule/M4.S.2: 924 of 'Min. horizontal spacing
                      between M4 : 40nm' at (114.97, 19.16) ...
   FAIL  sdc          fail derate/func: fakeram_256x128 -early -cell_check,
                      fakeram7_2048x39 -early -cell_check: the derate helps, by 10%
   FAIL  record       runs/signoff.csv has no row for ttu

2 Causes and fixes
==================

The parser's PCP and DEI bits on ``prsL_otag`` and ``prsL_itag`` are unused
by design, since keys use the VIDs and the edit takes tag contents from the
window; they are listed with that reason.

Thirty-three inputs reached an AND or OR gate directly: repair had merged
the synthesized port buffer into the gate behind it. Placement now gives
every input its own buffer and keeps it from repair. This cost the scan
input paths about 30 ps more (run 05).

The SRAMs' early derate was applied to their timing checks as well as their
arcs, which shrank the hold requirement. Only the arcs keep the early 10%,
and the setup checks the late 10%.

Every M4.S.2 marker paired a signal pin of an SRAM with the end of that
SRAM's own supply bar, 24 nm apart in the kit's abstract, which the GDS
merge drew as metal. The merge now starts those bar ends 40 nm clear; on the
72 affected windows the marker count fell from 1,046 to 0.

The slack misses are the scan chain end paths of run 03.

3 Not checked
=============

The fixes were judged by their own reruns; the next whole run (run 05) shows
them together.
