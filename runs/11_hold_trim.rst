================================================
Run 11: hold trim on the parser inputs, not kept
================================================

1 Result
========

Run 11 added a stage after the Vt recovery that loaded the fast corner
alone and took hold buffers off the parser inputs while their hold slack
stayed above 6 ps. It removed 681 buffers from 524 inputs, and the worst
parser input at SS, timed by OpenROAD on the flow's SPEF, rose from -0.4
to +1.0 ps only. The flow's own final
report, with the scan_en-free constraints, read the scan outputs 4.1 ps
short at SS. The stage was not kept, and the layout of run 10 stands.

.. code-block:: text

   hold_trim: 681 hold buffers removed, 3255 nets to route again
   ttu_func SS   1.0   prs1_window[53] -> g_lane[1]...u_ingress.window[53]$_DFF_P_/D
   corner slow, setup   clk  -4.1   (window_line[1105] -> scan_out[8])

2 Cause
=======

With both corners in one session, the flow reads the parser input
registers' clock at FF about 14 ps late (207.8 ps against 193.7 ps in a
session of one corner), which is what led the repair stages to pad those
inputs. Most inputs lost one buffer. The worst inputs kept theirs: their
window is set by the register clocked 11 ps after the mean at FF and 26 ps
before it at SS, and a buffer's delay at SS is about twice that at FF, so
no padding meets both by more than a few picoseconds. Moving those
registers' clock to the mean would open the window; it was not tried.

3 Figures
=========

The table compares the two runs; the parser input figures are OpenROAD's
timing of the flow's SPEF, one corner a session.

==========================================  ======  ======
Figure                                      Run 10  Run 11
==========================================  ======  ======
Hold cells                                  4,221   3,694
Worst parser input setup, SS (ps)           -0.4    +1.0
Worst hold, FF, flow report (ps)            +7.5    +4.8
Worst setup, SS, flow report (ps)           +0.1    -4.1
==========================================  ======  ======

4 Not checked
=============

The sign-off command did not run on this layout.
