=========================================
Run 16: parser trim after the hold repair
=========================================

1 Result
========

Run 16 is commit a99cf79, which moves the parser-input trim of the repair
stage after its hold repair. ``make signoff`` rebuilt the layout from the
repair stage on and gave SIGNOFF PASS with 29 checks passed and every own
check passing. Every parser input now has more than 10 ps of setup at SS.
The flow's own final report, under the flow's constraints, read one scan
output 0.1 ps short at SS, which the landing gate on the flow's reports
rejects, so run 16 is not released; run 17 adds a setup margin to the
repairs.

.. code-block:: text

   SIGNOFF PASS ttu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff      PASS     1220 s
   corner slow, setup   clk  -0.1   (window_line[809] -> scan_out[9])

2 Cause and fix
===============

With the trim ahead of the hold repair (run 15), the repair timed each
trimmed input's merged net on estimated wires and padded 76 of them again.
With the trim last, the trim removed 490 buffers from 489 inputs and nothing
put them back. The repair stage keeps 7 ps of hold on each trimmed input at
both corners in its own session; sign-off reads the worst of them at
+6.57 ps at FF.

The scan output path ``window_line[809]`` to ``scan_out[9]`` lies only in
the flow's constraints, which leave scan_en free and so time the scan
outputs at the functional clock. The repair stage met it at +1.4 ps on
unextracted wires, and the extracted layout read -0.1 ps. The sign-off
command times the scan outputs in shift mode only, where they have more than
200 ps.

3 Hold cells
============

The layout holds 4,365 hold cells against release 1.0's 4,221. The global
route stage's hold repair added 1,007 hold buffers against 370 in release
1.0, rebuilt from its commit: 276 against 281 on the parser inputs, and the
rest spread over every unit (``u_update`` 102 against 7, ``u_lane_update``
95 against 25, ``u_delay`` 74 against 5), with 314 against 30 ahead of logic
cells rather than at a register pin. The clock tree's skew at the
routed layout is 46.1 ps at SS against 37.1 ps; the large clock buffers that
the tree stage moves off the row ends, and their padding, lengthen some
leaves, and the hold repair pads the registers they clock early.

4 Figures
=========

The table compares run 15 and run 16, both from the sign-off command and
the own scripts.

=============================================  ============  ============
Figure                                         Run 15        Run 16
=============================================  ============  ============
Setup func, SS (ps)                            +8.8          +11.7
Worst path, func, SS                           prs0_port[0]  prs0_window[161]
Parser endpoints under 5 / 10 ps, SS           0 / 5         0 / 0
Hold func, FF (ps)                             +6.7          +6.6
Hold shift, FF (ps)                            +6.7          +6.6
Skew func, SS / FF (ps)                        46.1 / 35.0   46.1 / 34.9
SLVT share                                     6.5%          7.1%
Hold cells                                     4,403         4,365
Cells                                          48,068        48,030
Power at the virus workload (mW)               238.82        238.77
Flow's final report, setup at SS (ps)          +8.5          -0.1
=============================================  ============  ============

5 Not checked
=============

Which leaves of the tree the moved buffers lengthen was not traced
endpoint by endpoint.
