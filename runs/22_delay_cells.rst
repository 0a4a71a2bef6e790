====================================
Run 22: hold repair with delay cells
====================================

1 Cause and fix
===============

Run 20 found the parser inputs padded by chains of four to six BUFx2 and
BUFx4, and most other ends by one or two. The kit's delay cells HB1xp67 to
HB4xp67 give more delay for their area, but the flow's list of cells not to
use barred them with the fractional drive cells. Both forms below let hold
repair use them; every other stage was left as in release 1.1. Each ran
from release 1.1's placement to the final layout, and none was signed off.

2 Forms
=======

22a. The delay cells in RVT, with the RVT Liberty read by the tree, global
route and routed repair stages and every other RVT cell barred. The tree
stage's hold cells fell from 3,705 to 1,741, and the final layout held
3,160 (3,130 with no hold margin at global route). The parser inputs took
HB4xp67 in RVT, 99.5 ps at SS for about 41 ps at FF, and their setup fell
to +1.9 ps in the flow's final report; an SRAM read into the action bank's
clock gate missed by 3.8 ps. Reading the RVT Liberty also changed the
tree stage's setup repair from its first step (5,465 cells sized against
5,277), so the two layouts part before hold repair. Not kept.

22b. The delay cells in LVT, and the parser inputs apart: hold repair runs
with their nets held, then once more from the buffers alone for them. The
tree stage's hold cells fell only from 3,705 to 3,532: the parser inputs,
60% of the cells, kept their buffers, and most other ends need one cell
whatever its size.

The repair stage also ran a downsizing step ahead of its setup repair in
one run (A) and not in the other (B).

============================  ===========  ===========  ===========
Figure                        Release 1.1  22b, A       22b, B
============================  ===========  ===========  ===========
Hold cells                    4,365        4,386        4,483
Hold cell area (um2)          363.0        319.7        335.7
Cell area (um2)               6,472.0      6,336.9      6,468.0
Flow's final setup, SS (ps)   +8.5         +5.0         -4.1
============================  ===========  ===========  ===========

In run A the hold repair had resized a setup buffer on an SRAM enable net
into HB1xp67, 72.3 ps at SS into 6 fF, and the routed setup repair, at a
margin of 0, left that path at +5.0 ps.

3 Reading
=========

The delay cells cut the hold cell area by an eighth but not their count,
which the parser inputs and the ends that already met hold set (run 20).
Both are taken up in runs 23 and 24. Form 22b's two passes are kept.
