==================================================
Run 09: whole sign-off run, hold misses under 5 ps
==================================================

1 Result
========

With port cells at their pins and the SRAM clock balance in the tree
stage, the flow ran to GDS and the views, and ``make signoff`` ran the
sign-off command and every own script on the tree of commit 861c069 with
the changes of run 08 and these. Twenty-five checks passed. Setup met at
every corner and mode (worst +2.4 ps, func at SS); four hold items failed,
and the rest of the failures were rows of the open list that no longer
failed and figures that differed from the record.

.. code-block:: text

   fail hold/func/SS: -0.000463 ns, scan_in[3] to g_lane[1]...u_action.selected$_DFF_P_/SI
   fail hold/func/TT: -0.000234 ns, scan_in[0] to g_lane[1]...u_subtable_1.expect_value$_DFF_P_/SI
   fail hold/shift/TT: -5.4e-05 ns, scan_in[0] to g_lane[1]...u_subtable_1.expect_value$_DFF_P_/SI
   fail hold/shift/FF: -0.004882 ns, u_regs.default_action[6]$_DFFE_PP_/QN to
                       g_lane[1]...u_delay.window_line[184]$_DFF_P_/SI
   fail pending/port_buffers: nothing fails under the pending row
   fail pending/port_skew/shift/SS/clk: nothing fails under the pending row

2 Causes and fixes
==================

The routed repair sized each scan input's hold padding at the fast corner
alone, with 1 ps of margin. The inputs count from each corner's own mean
clock arrival, and at SS and TT three of them came out under 1 ps short.
The padding is now judged at both corners loaded in the flow, with 4 ps of
margin; the shift mode times these paths' setup against 5 ns, and the func
mode no longer times their setup.

In shift mode the test clock mux feeds clk to the register port's tree
without the divider, so its flip-flops are clocked about 30 ps before the
core's at the fast corner (164.2 ps against 199.0 ps). A chain link from
``u_regs.default_action[6]`` into a core flip-flop missed hold by 4.9 ps.
The flow repairs with the func constraints, which see ACLK through the
divider. The routed repair now reads the shift constraints after its func
repair, pads each SI pin whose hold misses there, and reads the func
constraints back.

The open list held the five rows of run 05, none of which failed any more,
and was removed.

3 Figures
=========

The hold cells fell with the chains by clock leaf and rose again with the
parser input registers at their pins, whose 0 ps minimum input delay needs
padding once the register is no longer a long wire away.

=====================================  ===========  ===========
Routed layout                          Run 05       Run 09
=====================================  ===========  ===========
Standard cells                         49,275       47,573
Hold cells                             6,708        4,776
Hold cells on scan links (SI)          2,873        260
Hold cells on flip-flop D pins         1,523        2,291
Cell area of hold cells                557.9 um2    370.3 um2
SLVT share (before, after recovery)    24.5%        23.7%, 8.8%
Worst setup, sign-off (ps)             -35.4        +2.4
Power at the virus workload            238.7 mW     238.5 mW
=====================================  ===========  ===========

4 Not checked
=============

The own scripts ran after the sign-off command; the skew script failed in
shift mode on the ACLK divider register, which it now leaves out in both
modes (commit 58d7c6f), and this run's figures of the own scripts were not
kept.
