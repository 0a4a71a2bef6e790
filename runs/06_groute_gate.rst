===================================================
Run 06: chains by clock leaf, stopped at route gate
===================================================

1 Result
========

Run 06 took the fixes of the three failures of run 05 through the flow: the
func constraints drop the setup check from ``scan_in``, the ACLK divider
register stays a plain flip-flop on no chain, every output gets a kept port
buffer, and the chains are stitched again by clock leaf once the tree
stands. It ran on the tree of commit 861c069 with these changes, which
commits 58d7c6f and d4baefa hold in their final form. The run stopped at
the gate to detailed routing.

.. code-block:: text

   scan_stitch: 7826 flip-flops in 16 chains, 2 synchronizer first stages
   scan_stitch: 378 leaf groups, 191 cells without loads removed
   Error: groute.tcl, 149 global route overflows, see build/ttu/reports/7_groute_congestion.rpt

2 Cause and fix
===============

The router's congestion report held one entry, for a gcell edge at
(100.32, 153.33) um, with a capacity of 21 tracks and a usage of 18. The
router's own table of the final route gave no overflow on any layer. The
gate read any entry in the report as an overflow. It now counts only the
edges whose usage exceeds their capacity, and the stage routes the whole
design again from the repaired placement when the incremental route after
repair leaves such an edge, since that route runs no congestion rounds.

The chains by clock leaf took effect at the tree stage, where hold repair
added fewer cells than in run 05.

===============================  ======  ======
Tree stage                       Run 05  Run 06
===============================  ======  ======
Hold cells added                 2,349   1,275
Leaf groups of the chains        none    378
Worst setup after repair (ps)    -58.8   -82.7
Worst hold after repair (ps)     +0.8    +9.5
===============================  ======  ======

3 Not checked
=============

The run reached no routed layout, so no sign-off check ran on it.
