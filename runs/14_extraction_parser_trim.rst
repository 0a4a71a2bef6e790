====================================================
Run 14: sign-off's extraction and parser-input trims
====================================================

1 Result
========

Run 14 took run 13's layout flow and changed two things: every routed
layout is extracted by OpenROAD's extractor with the settings the sign-off
command uses, and the repair stage takes hold buffers off the parser inputs
while each keeps 7 ps of hold slack at both corners. The repair stage
removed 532 buffers from 489 parser inputs. OpenROAD on the flow's SPEF,
one corner a session under the func constraints, read the worst parser
input at +12.0 ps at SS (``prs0_itag[2]``), with no endpoint under 10 ps.
The flow's final report, under its own constraints, read the scan outputs
at +2.7 ps at SS and +3.5 ps of hold at FF, under the repair stage's 5 ps
hold margin. The sign-off command's run on this
layout did not finish: the machine was shut down during it, so no sign-off
figure exists for run 14.

.. code-block:: text

   before
   worst slack max -13.9
   parser trims      532 buffers on 489 inputs

2 Cause and fix
===============

The place-and-route tool's extractor, which the flow used up to run 13,
gave 6.6% more wire capacitance than the sign-off command's extraction of
the same layout. On the scan link into ``u_regs.write_data[20]`` the net
read 8.18 fF against 6.52 fF (3.20 against 1.64 fF to ground), which made
the data 4.09 ps slower and the slew at the SI pin 53.7 against 46.3 ps, so
the flow read that link's hold at FF 5.4 ps better than sign-off. With
OpenROAD's extractor at the sign-off settings (model index 0 of the kit's
rules, the kit's cut resistances), the ten worst shift links read within
0.13 ps of sign-off. ``flow/extract.tcl`` now extracts the routed, repaired
and final layouts in a session of its own.

The parser inputs lost their setup margin to hold padding sized at the
clock tree stage on estimated wires, with a 10 ps margin, which left
16 to 22 ps of hold slack at FF on the extracted layout. Each BUFx2 of
padding costs about 21 ps at SS and gives about 9.5 ps at FF. The repair
stage now walks each parser input's chain of hold buffers from port to
register and removes the buffer with the largest FF delay that the hold
slack can spare, until none can.

3 Figures
=========

The table compares run 13 with run 14. Run 14's figures are the flow's
own, read one corner a session; run 13's parser figure is the sign-off
command's.

===========================================  =======  =======
Figure                                       Run 13   Run 14
===========================================  =======  =======
Worst parser input, func, SS (ps)            +0.05    +12.0
Parser-input endpoints under 10 ps, SS       not run  0
Scan outputs, SS, flow constraints (ps)      not run  +2.7
Hold, FF, flow constraints (ps)              not run  +3.5
Hold cells                                   4,716    4,185
Hold-cell area (um2)                         390.2    351.3
Clock buffers                                535      535
===========================================  =======  =======

4 Failed or not checked
=======================

The repair stage judged setup and hold before the scan output swaps and the
trims, at +7.4 ps of hold, so its hold repair did not run, although the
swaps left the scan outputs under its margin; run 15 judges the design
again after them. The sign-off command did not
finish on this layout.
