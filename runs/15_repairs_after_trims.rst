====================================================
Run 15: repairs judged after the trims, SIGNOFF PASS
====================================================

1 Result
========

Run 15 is commit 0dd81b4: run 14's flow with the repair stage judging setup
and hold after the scan output swaps and the parser-input trims. ``make
signoff`` on it gave SIGNOFF PASS with 29 checks passed, the lock check
among them, and every own check passing, in 1,923 seconds in all.

.. code-block:: text

   SIGNOFF PASS ttu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff      PASS     1233 s
   PASS: 9 checks

The parser inputs gained 8.5 ps at SS, but the worst of them, ``prs0_port[0]``,
closed at +8.8 ps, short of the 10 ps aimed at, and hold cells rose to 4,403
against release 1.0's 4,221. Run 16 takes the trim after the hold repair.

2 Parser input window
=====================

The window of the worst parser input, ``prs0_port[0]`` into
``L0.u_ingress.header_port[0]``, is given below in ps, as OpenROAD reads it on
the sign-off command's SPEF with one corner a session; its slack equals the
sign-off command's at both corners. L0 stands for ``g_lane[0].g_used.u_lane``.

=============================================  ==========  ==========
Item                                           SS, setup   FF, hold
=============================================  ==========  ==========
Reference pin arrival, derated                 330.54      171.28
Reference pin arrival, no derate               314.80      180.30
Input budget                                   435.00      0.00
Port pin, driving cell                         3.16        1.50
Port buffer, BUFx2                             22.31       10.06
Hold padding, 6 BUFx2                          128.58      57.89
Wires, 8 nets                                  0.46        0.38
Capture arrival, derated                       297.42      209.15
Capture arrival, no derate                     313.08      199.19
Derate taken at the capture pin                15.66       9.96
Clock uncertainty                              20.00       8.00
Clock reconvergence pessimism removal          0.00        0.00
Setup or hold time, SDFHx1                     15.28       6.35
Slack                                          +8.80       +17.61
=============================================  ==========  ==========

Of the 231.7 ps between the budget and the capture edge at SS, the hold
padding takes 128.6 ps and the clock derate 31.4 ps (15.7 on the reference
pin's path, 15.7 on the capture path), while the two clock pins themselves
stand only 1.7 ps apart without derate. The records of release 1.0 read the
margin as lost to registers clocked 13 to 26 ps before the mean; that
reading took the derate for skew. The derates are the specification's 5%
and stay.

No clock reconvergence pessimism is removed between the reference pin and
the capture register, although they share ``clkbuf_0_clk`` and
``clkbuf_leaf_0_clk``: the timer gives an input delay with a reference pin
no common clock path. Removed, it would give 13.9 ps at SS and 4.7 ps at FF.
No setting of the timer changes this, so the window is met by the padding
alone.

The padding is what the table shows to fix. This input keeps 17.6 ps of hold
at FF, so one more BUFx2 (9.3 ps at FF, 20.8 ps at SS) could come off. The
repair stage had taken two buffers off it, and its hold repair then put one
back, ``hold54817``, as it timed the merged nets on estimated wires. That
repair inserted 284 hold buffers in all, 76 of them on 76 trimmed parser
inputs, against 532 that the trim had taken off.

3 Hold correlation
==================

On the shift-mode link from ``L1.u_edit.edit_word[6][29]`` to
``u_regs.write_data[20]/SI``, which now runs through one hold buffer, the
sign-off command reads +20.94 ps at FF and the flow's timer on the flow's
SPEF +21.13 ps. The flow's SPEF is the sign-off command's, byte for byte
apart from its date line. The place-and-route tool's extractor, run again on
this layout, still gives the link net 3.16 fF to ground against 1.74 fF and
reads +22.44 ps; with the hold buffer between the net and the SI pin that
is 1.5 ps over sign-off, against 5.4 ps on release 1.0.

=========================================  ========  ===========  ==============
Term                                       Sign-off  Flow, new    Old extraction
                                                     extraction
=========================================  ========  ===========  ==============
Launch clock arrival                       161.67    161.73       164.13
Capture clock arrival                      196.94    196.83       199.77
Clock reconvergence pessimism removal      -7.56     -7.57        -7.51
Link net, total capacitance (fF)           6.711     6.711        7.449
Link net, ground capacitance (fF)          1.742     1.742        3.160
Link net, resistance (ohm)                 1,194.0   1,194.0      1,340.1
Data delay, clock to SI                    62.22     62.22        64.26
Slew at the hold buffer's input            46.08     46.05        49.88
Hold time of SI                            5.56      5.56         5.69
Slack                                      +20.94    +21.13       +22.44
=========================================  ========  ===========  ==============

Over all 26,622 shift hold endpoints at FF, the flow's timer reads no
endpoint more than 0.2 ps better than sign-off, so the repair stage sees
at least the hold sign-off sees. It reads 2,312 endpoints more than 0.5 ps
worse: the output ports by 7.4 to 19.5 ps, since it picks another register
as the port budgets' reference pin, and 1,595 internal endpoints with at
least 21.1 ps at sign-off by up to 15.2 ps, from smaller delays of
multi-input cells. Both lie on the safe side for hold; the scan outputs that
the flow reads at +3.5 ps at FF read +22.9 ps in sign-off.

4 Figures
=========

The figures below are the sign-off command's and the own scripts'.

===========================================  ============  ============
Figure                                       Release 1.0   Run 15
===========================================  ============  ============
Setup func, SS (ps)                          +0.3          +8.8
Hold func, FF (ps)                           +8.3          +6.7
Hold shift, FF (ps)                          +5.8          +6.7
Parser endpoints under 5 / 10 ps, SS         155 / 409     0 / 5
Skew func, SS / FF (ps)                      37.1 / 29.4   46.1 / 35.0
Skew shift, SS / FF (ps)                     44.2 / 29.4   46.1 / 35.0
SLVT share                                   8.5%          6.5%
Hold cells                                   4,221         4,403
Cells                                        48,637        48,068
===========================================  ============  ============

5 Not checked
=============

Functional mode and the SS and TT corners were not compared between the
two timers, nor whether the cell delay difference moves setup. Why the
flow's timer resolves the port budgets' reference pin to another register
was not traced.
