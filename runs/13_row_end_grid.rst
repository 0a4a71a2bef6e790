======================================================
Run 13: straps at the row ends and clock buffers moved
======================================================

1 Result
========

Run 13 added M5 straps along the row ends beside macros, with via stacks
from every rail up to them, and moved the tree's large clock buffers off
those row ends. Its kept form, commit bed548c, gave SIGNOFF PASS with 28
checks passed and every own check passing, and cleared all six regions that
release 1.0 named. Three earlier forms were not kept; they are listed in
section 3.

.. code-block:: text

   SIGNOFF PASS ttu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff      PASS     1552 s

2 Cause and fix
===============

The core's M5 straps stop at each macro's keep-out. A row that ends beside
a macro then reaches its nearest strap only along its M2 rail, up to one
strap pitch away, and a BUFx12 or BUFx24 of the clock tree at that row end
drew 2 to 4 mV more than the bins around it.

The grid half of the fix, ``flow/row_end_straps.tcl``, finds the row ends
beside each macro by query from the macro boxes and the keep-out, and where
no strap of a net runs within 1.08 um of them, lays one strap of that net
along them. The strap keeps the core straps' phase on the M3 and M5 track
grids, takes a via stack M2 to M5 at every rail of its net and a via into
every M6 strap that crosses it, and puts a rectangle of M3 over each via
pad it crosses. The power-grid check stays clean.

The tree half, in the clock tree stage, moves every new BUFx8, BUFx12 and
BUFx24 out of a 2.16 um band at those row ends and pads each by two sites
before the cells are legalized. Both halves run at the start of the clock
tree stage, after placement, so that the placer and the repair stages do
not see the straps.

3 Forms not kept
================

The forms that were tried first are listed below with what failed.

====  =============================================  ===============================================
Form  Change                                         Outcome
====  =============================================  ===============================================
13a   straps made in the grid stage, off the M3      14,050 M3 "Rect Only" markers in the DRC deck
      track phase, no M3 rectangles
13b   straps made in the grid stage, with and        hold cells 6,588 and 7,099; SS skew 60.5 and
      without the clock buffer move                  62.0 ps, over the 60 ps limit; flow setup
                                                     -6.1 and -8.8 ps
13c   straps at the clock tree stage, no clock       flow setup -14.0 ps, TNS -111.1 ps
      buffer move
====  =============================================  ===============================================

In form 13b the placer and the repairs took the straps' blockages into
account, which moved cells and SRAM skew buffers (7 to 11 against 4) and
raised the hold padding. Form 13c left the large buffers at the row ends and
lost setup on the lane update paths beside the moved straps. Form 13a's
markers came from the off-phase straps' via pads, which left M3 notches the
deck flags; the kept form fixes both the phase and the pads.

4 Figures
=========

The table compares release 1.0 (run 12) with run 13's kept form, both read
from the sign-off command and the project's own scripts. Run 13 extracted
its layout with the place-and-route tool's extractor.

======================================  ==============  ==============
Figure                                  Release 1.0     Run 13
======================================  ==============  ==============
Setup, func, SS (ps)                    +0.3            +0.05
Hold, func, FF (ps)                     +8.3            +5.5
Hold, shift, FF (ps)                    +5.8            +5.5
Skew func, SS / FF (ps)                 37.1 / 29.4     44.0 / 34.7
SLVT share                              8.5%            7.9%
Hold cells                              4,221           4,716
Cells                                   48,637          48,381
Power at the virus workload (mW)        239.15          238.99
Drop VDD                                11.60 mV 1.66%  8.48 mV 1.21%
Drop VSS                                10.04 mV 1.43%  8.07 mV 1.15%
======================================  ==============  ==============

The six named regions, as drop above the median of the eight bins around
each in mV, all fell within the 1 mV of the clearing rule.

====  ==============  ===========  ======
Rail  Place (um)      Release 1.0  Run 13
====  ==============  ===========  ======
VDD   (107.5, 177.5)  3.69         0.57
VDD   (72.5, 37.5)    1.22         -0.28
VDD   (67.5, 222.5)   1.94         0.69
VSS   (157.5, 172.5)  3.64         0.03
VSS   (222.5, 7.5)    2.35         0.01
VSS   (147.5, 22.5)   1.75         -0.07
====  ==============  ===========  ======

The next worst regions are VDD (67.5, 27.5) at 8.48 mV, 0.68 mV above its
neighbours at a leaf BUFx8, and VSS (112.5, 237.5), (112.5, 2.5),
(22.5, 2.5) and (22.5, 237.5) at 7.8 to 8.1 mV, each a BUFx24 root buffer
of a clock gate at a channel's mouth on the die edge, 0.9 to 1.9 mV above
its neighbours.

5 Left open
===========

The skew rose from 37.1 to 44.0 ps at SS, within its limit, as the moved
buffers lengthen some leaves. Hold fell by 2.8 ps in func and 0.3 ps in
shift, and the parser inputs still closed with almost no margin. Runs 14
and 15 take the layout on from here.
