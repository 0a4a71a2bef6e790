==============================================
Run 32: ACLK divider back at the clock root
==============================================

1 Cause
=======

The sign-off figures of run 28 give ACLK a mean arrival of 383.7 ps at SS
against 298.9 ps for ``clk``, where release 1.2 had 311.0 and 306.5 ps. The
specification (section 7.4) clocks the divider register at the root of the
tree, so that the ACLK tree's own levels follow it. The tree stage leaves
that to the tree builder, and on the rebuilt layout the builder hung the
divider from a leaf of its own three levels down. The clock paths of one
register port flip-flop at SS show it, from release 1.2's layout rebuilt from
commit db8d7a6 and from run 28's:

.. code-block:: text

   release 1.2   clkbuf_0_clk/Y (BUFx24)                 68.9
                 aclk_divider/CLK                          72.8
                 u_aclk_mux.u_mux/Y                       204.8
                 u_regs.port_active/CLK                   331.0
   run 28        clkbuf_0_clk/Y (BUFx24)                  68.2
                 clkbuf_1_0__f_clk/Y (BUFx8)              120.3
                 clkbuf_leaf_1_clk/Y (BUFx4, one load)     164.5
                 aclk_divider/CLK                          164.6
                 u_aclk_mux.u_mux/Y                       291.9
                 u_regs.port_active/CLK                   409.9

The ACLK tree below the mux has three levels in both. The whole difference
lies ahead of the divider.

2 Fixes tried
=============

32a. The tree stage connected the divider's clock pin to the root buffer's
output after the builder and removed the emptied leaf buffer. The tree
itself came out as in run 28, but every repair after it changed: the
routed repair changed 587 cells and rerouted 4,075 nets, against 53 and
1,325 in run 28, and sign-off's slack and electrical checks failed. Not
kept.

.. code-block:: text

   fail setup/func/SS: -0.009895 ns (at least 0), ...u_table.u_subtable_0.u_ram/rd_out[50]
        to ...u_lane_update.bucket_row[0][50]$_DFFE_PP_/D; 3 of 18045 endpoints miss
   fail slew/func/SS: 9 pins over; worst rebuffer26114/A 0.3954 ns (at most 0.32)

32b. The routed repair stage made the same change on the routed database,
ahead of its own repairs, and rerouted the root net and the net that fed the
removed leaf. Every stage before it is run 28's. Its downsizing step, which
took its changes back in run 28, now kept them: 4,302 cells changed, the
cell area fell from 6,345.2 to 6,228.6 um2, and 9,113 nets were rerouted.
Why the moved divider lets the step keep its changes was not traced. Slack
and electrical checks passed (setup +9.3 ps, hold +8.4 ps), and the port
register's ACLK pin moved from 409.9 to 323.9 ps at SS, the divider's clock
pin to 72.5 ps. The incremental route did not close, and the full sign-off
run failed on its wires. Not kept.

.. code-block:: text

   [WARNING DRT-9910] 59 violations are left after 4 rounds; this call does not close the route.
   FAIL  lvs          6 of 7 items passed
           fail shorts: 37 shorts: net21578 to net37598, net20383 to net37576, ...
   FAIL  routing      4 of 11 items passed
           fail rules/Short/M6: 41 in .../routing/violations.txt: _08441_ and net2260 at 105.592 24.528 um, ...
   FAIL  drc          3 of 4 items passed
           fail rule/M6.S.2: 6 of 'Min. horizontal spacing between M6 : 40nm' at (72.94, 12.37) ...
   SIGNOFF FAIL ttu (not signed off): 25 passed; failed: routing, drc, lvs

The flow's final report and the flow gate of CI give the 59 router
violations, but ``make final`` does not stop on them.

32c. The routed repair stage makes the change after its downsizing step and
before its hold repair, which then sees the new ACLK arrival. Every stage before it is run 28's, and its downsizing step takes its
changes back as in run 28. The stage changes 60 cells and reroutes 1,687
nets, and the route closes with no violation.

.. code-block:: text

   eco: cell area 6345.3 um2 before downsizing, 6345.3 um2 after
   eco: ACLK divider clocked from clkbuf_0_clk, clock buffers removed: clkbuf_leaf_1_clk
   eco: 60 cells changed, 1687 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

The parser input padding that the stage trims rose from 267 to 354 buffers,
and the layout has 46,428 standard cells against run 28's 46,509. Form 32c
was kept; run 33 signs it off and renews the record.

3 Figures
=========

The forms are compared below with run 28; 32c's sign-off figures are run
33's.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Run 28
     - 32a
     - 32b
     - 32c
   * - divider clock pin, SS (ps)
     - 164.6
     - not recorded
     - 72.5
     - not recorded
   * - ACLK mean arrival, SS (ps)
     - 383.7
     - not recorded
     - not recorded
     - 300.9
   * - cells changed by the routed repair
     - 53
     - 587
     - 4,302
     - 60
   * - setup slack, func SS (ps)
     - +14.8
     - -9.9
     - +9.3
     - +13.5
   * - hold slack, worst (ps)
     - +8.7
     - +10.5
     - +8.4
     - +8.3
   * - pins over the slew limit
     - 0
     - 9
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 59
     - 0
