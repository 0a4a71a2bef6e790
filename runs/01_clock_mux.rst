=============================================
Run 01: first placement, register port missed
=============================================

1 Result
========

The first synthesis and placement of the full design missed the clock by
318 ps. All twenty worst paths ran from ``s_axi_araddr[10]`` into
``u_regs.s_axi_rdata[*]``, and behind them the register port's outputs
missed by 76 to 87 ps.

2 Cause
=======

The test clock mux was written as a behavioural select. Synthesis mapped it
to one OA222 cell with a consensus term (clk and the divided clock), through
which the timer still saw clk reach the register port with ``test_mode`` held
at 0. Every ACLK path was then timed at the core period of 666.7 ps instead
of 1333.3 ps. Synthesis also judged clk out of reach and relaxed its effort
on every core path, so the filter-to-bucket and compare-to-action paths
missed by 82 and 113 ps as well.

3 Fix
=====

The mux wrapper instantiates an inverter and an AO22 cell, kept by
synthesis, as the clock buffer wrapper already did. The table gives the
figures before and after.

=============================  ==============  ==============
Figure                         Behavioural     Kit cells
=============================  ==============  ==============
Synthesized cells              33,380          33,211
Synthesis estimate, clk        -105 ps         -29 ps
Placed WNS at SS               -318.2 ps       +8.6 ps
Placed TNS at SS               -18,954 ps      0 ps
Hold, ideal clocks             -10.8 ps        -10.8 ps
SLVT cells                     15.7%           18.0%
=============================  ==============  ==============

4 Not checked
=============

Routing and the sign-off timing of the shift mode were not run here.
