===============================================
Run 07: a chain head on the register port clock
===============================================

1 Result
========

With the route gate of run 06 fixed, the same tree ran to GDS. The routed
repair left a hold miss of 40.6 ps at the slow corner and 24.4 ps at the
fast corner in the ACLK path group, as the final report of the flow read
both corners in one session.

.. code-block:: text

   eco: scan_in[1]    6 pads, fast hold -26.9 ps
   corner slow, hold   aclk  -40.6   clk  -4.6
   corner fast, hold   aclk  -24.4   clk   1.6

2 Cause and fix
===============

Chain 1 started on ``u_regs.port_active``, the register port flip-flop
nearest ``scan_in[1]`` on the south edge. The scan inputs count from the
mean arrival of the core clock, and ACLK reaches the register port 70 ps
after it at the fast corner (234.0 ps against 163.1 ps in the path report).
Six hold buffers, the most the repair stage adds at one pin, left 24.5 ps
missing. The stitch now picks no register port flip-flop as a chain head or
tail; it finds them by tracing each clock pin up through buffers and clock
gates to the test clock mux. The setup misses of this run were examined in
run 08, on the fixed chains.

The table compares the routed layouts; run 05's flow report did not keep
its slow-corner hold.

===================================  ============  ======
Routed layout                        Run 05        Run 07
===================================  ============  ======
Standard cells                       49,275        44,536
Worst hold, flow, slow corner (ps)   not recorded  -40.6
Router violations                    0             0
===================================  ============  ======

3 Not checked
=============

No sign-off check ran on this layout.
