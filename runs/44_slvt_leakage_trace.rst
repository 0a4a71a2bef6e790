=============================================
Run 44: SLVT cells and leakage of release 1.5
=============================================

1 Run
=====

Release 1.5's layout (run 41) holds 2,811 SLVT cells against release 1.4's
1,484 (run 38), and its standard cells leak 456.1 uW at SS against
345.9 uW. This run traces the rise through the stage layouts, reports and
logs of both releases. Run 38's build keeps its final layout alone, so
release 1.4 is read from run 40, the clean clone of commit 04c1f04, whose
final DEF is run 38's (MD5 1d070ad7...) and which keeps every stage's
layout and log. Release 1.5 is read from run 41's build (final DEF MD5
495edae5...).

Cells are counted as the flavour stage counts them, leaving out macros,
taps, fill and decaps. The leakage of a cell is the mean of its Liberty leakage
states at SS, 100 C. The leakage of a whole layout comes from
``scripts/power_breakdown.tcl`` at SS on that release's sign-off activity,
as ``make power-breakdown POWER_CORNER=SS`` runs it, with two threads.

The flavour stage (``flow/vt_recover.tcl``, two threads, a build folder of
its own) then ran twice on copies of run 41's routed repair layout. On the copy as it
stands it wrote run 41's flavour-stage DEF again, byte for byte (MD5
fb68babc...). On a copy in which the 3,088 cells that the routed repair stage had made
smaller took back the masters they had after routing, it kept 1,834 SLVT
cells. No other stage ran again.

2 SLVT cells by stage
=====================

The SLVT count after each stage is listed below, from the stage DEFs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Release 1.4
     - Run 41
   * - placement
     - 4,519
     - 3,993
   * - clock tree
     - 5,275
     - 5,960
   * - global and detailed route
     - 6,178
     - 9,715
   * - routed repair
     - 6,204
     - 9,674
   * - flavour stage and final
     - 1,484
     - 2,811

Placement left fewer SLVT cells in run 41. The gap opens at the tree and
routing stages, and the flavour stage then kept 29% of run 41's SLVT cells
against 24% of release 1.4's. Its summaries are below.

.. code-block:: text

   release 1.4 (run 40)
   SLVT cells tried      6003
   cells swapped         4727 to LVT, 33719 to RVT
   SLVT cells                 6204 of  49579   12.5%   1484 of  49579    3.0%

   run 41
   SLVT cells tried      9263
   cells swapped         6864 to LVT, 32289 to RVT
   SLVT cells                 9674 of  51901   18.6%   2811 of  51901    5.4%

The setup floor of the flavour stage, which takes port paths since run 41,
swapped one cell to SLVT against seven in release 1.4, so it is not the
cause. The kept SLVT cells are listed below by kind, the third column being
the copy with the routed repair stage's downsizing set back (section 3).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 1.4
     - Run 41
     - Run 41, downsizing set back
   * - synthesized logic and registers
     - 932
     - 1,710
     - 1,134
   * - logic rebuilt by repair
     - 248
     - 400
     - 317
   * - repair buffers
     - 172
     - 501
     - 240
   * - synthesized buffers and inverters
     - 129
     - 193
     - 135
   * - hold cells
     - 3
     - 7
     - 8
   * - total
     - 1,484
     - 2,811
     - 1,834

By the worst setup path through them, as the flavour stage's summary
classes them, the rise lies on register and SRAM paths inside the block.
The classes that changed most are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.4
     - Run 41
     - Run 41, downsizing set back
   * - lane update register to lane update register
     - 438
     - 874
     - 657
   * - SRAM read to SRAM input
     - 258
     - 701
     - 376
   * - SRAM read to clock gate enable
     - 441
     - 327
     - 285
   * - update register to lane update register
     - 37
     - 207
     - 182
   * - lane update register to SRAM input
     - 77
     - 185
     - 74
   * - lane table register to SRAM input
     - 8
     - 129
     - 61

Every port class holds 25 cells or fewer in each layout.

3 Cause
=======

In release 1.4 the layout timer read ``scan_out[9]`` about 36 ps worse than
sign-off (run 41, section 3), so that end missed by 34.2 ps after global
route and by 36.7 ps at the routed repair. The setup repairs of those stages go by
the worst end. At global route the repair judged its target out of reach
and took fewer steps, leaving 107 ends that missed, and at the routed repair neither
the setup repair nor the downsizing changed a cell. Run 41's constraints
read the output budgets as sign-off does. ``scan_out[9]`` then missed by
3.4 and 2.4 ps, and both stages repaired to their margins. The setup
repairs of both builds are listed below, from the router's logs (cells
resized, of them swapped to SLVT, and the worst slack after the repair, in
the flow's timer).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Repair
     - 1.4, resized
     - 1.4, to SLVT
     - 1.4, worst after (ps)
     - 41, resized
     - 41, to SLVT
     - 41, worst after (ps)
   * - placement, LVT only
     - 7,833
     - 0
     - -37.1
     - 6,424
     - 0
     - -33.5
   * - placement, SLVT free
     - 8,887
     - 5,923
     - +13.7
     - 10,747
     - 6,208
     - +13.7
   * - clock tree
     - 6,246
     - 3,255
     - -20.8
     - 6,462
     - 3,990
     - -30.9
   * - clock tree, after SRAM skew buffers
     - not run
     -
     -
     - 3,890
     - 2,638
     - -27.7
   * - global route
     - 1,878
     - 666
     - -34.2
     - 7,495
     - 3,737
     - -3.4
   * - routed repair, setup
     - 0
     - 0
     - -36.7
     - 340
     - 55
     - -2.4
   * - routed repair, downsizing
     - 0
     - 0
     - -36.7
     - 3,351
     - 0
     - -2.4

The routed repair stage's downsizing had taken its changes back in every release from
1.1 to 1.4. In run 41 it kept them for the first time. It resized 3,351
cells, 3,116 of them to a smaller size, and the routed repair layout holds 3,088
cells smaller than after routing, 1,208 of them SLVT. The stage's log gives the cell area before and after it.

.. code-block:: text

   release 1.4   eco: cell area 6955.4 um2 before downsizing, 6955.4 um2 after
   run 41        eco: cell area 7235.3 um2 before downsizing, 7145.6 um2 after

The downsizing spends setup slack down to 20 ps, which is also the flavour
stage's setup margin. An SLVT cell on a path that the downsizing has brought
to 20 ps cannot take its LVT twin without taking the path under the margin,
so the flavour stage keeps it. With the downsizing set back, the flavour
stage kept 977 fewer SLVT cells and swapped 1,857 more cells to RVT, as
its summary shows.

.. code-block:: text

   SLVT cells tried      9593
   cells swapped         7841 to LVT, 34146 to RVT
   SLVT cells                 9674 of  51901   18.6%   1834 of  51901    3.5%
   worst setup, slow, ps                         2.0                     13.3

The other 350 cells come from the repairs ahead of the flavour stage. Each
kept SLVT cell is assigned to the first stage whose layout holds it as
SLVT, and the copy with the downsizing set back is compared with release
1.4. Global route then gives 287 more, as its repair now runs to its
margin. The tree stage gives 109 more. In run 41 it delayed the clocks of
lane 1's double-type subtables with two SRAM skew buffers (run 41, section
4), which starts a second setup repair in that stage. The routed repair's setup repair
gives 59, where in release 1.4 it changed nothing, and placement gives 99
fewer.

4 Cells and leakage by cause
============================

The rise of 1,327 SLVT cells is divided by cause below. The leakage column
is the SLVT cells' leakage by the Liberty means at SS.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Cause
     - SLVT cells
     - SLVT leakage, SS
   * - routed repair's downsizing to the flavour stage's margin
     - +977
     - +73.1 uW
   * - setup repair at global route run to its margin
     - +287
     - +29.9 uW
   * - setup repairs of the tree stage
     - +109
     - +10.8 uW
   * - setup repair of the routed repair stage
     - +59
     - +7.0 uW
   * - setup repairs of placement
     - -99
     - -7.0 uW
   * - setup floor of the flavour stage
     - -6
     - -0.7 uW
   * - total, 1,484 to 2,811
     - +1,327
     - +113.1 uW

The power breakdown reads the SLVT cells at 0.77 to 0.78 of the Liberty
means on sign-off's activity. Its leakage at SS of the three layouts is
listed below, with the spares among the LVT cells of run 41 and its copy.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Flavour
     - 1.4, cells
     - 1.4, uW
     - 41, cells
     - 41, uW
     - 41 set back, cells
     - 41 set back, uW
   * - RVT
     - 33,719
     - 59.1
     - 32,289
     - 53.3
     - 34,146
     - 59.4
   * - LVT
     - 14,376
     - 182.1
     - 16,801
     - 209.1
     - 15,921
     - 201.4
   * - SLVT
     - 1,484
     - 104.7
     - 2,811
     - 193.7
     - 1,834
     - 137.5
   * - total
     - 49,579
     - 345.9
     - 51,901
     - 456.1
     - 51,901
     - 398.3

Of the rise of 110.2 uW, the downsizing takes 57.8 uW. The other 52.4 uW
hold the spares (26.4 uW by the Liberty means) and the 350 further SLVT
cells (137.5 against 104.7 uW of SLVT leakage).

5 Next base
===========

A next base would take the downsizing step out of the routed repair stage
(``flow/eco.tcl``, section Downsizing), so that the flavour stage is the
only step that spends the slack above the margin, and spends it on
flavours. By the copy with the downsizing set back, the layout would hold
1,834 SLVT cells (3.5%), leak 398.3 uW at SS instead of 456.1 uW, and end
the flavour stage at +13.3 ps of setup in the flow's timer instead of
+1.5 ps. The cell area would stay 94.3 um2 larger by the Liberty areas of
the cells set back, about 0.14% of the core. A downsizing margin above the
flavour stage's 20 ps would keep part of the area and part of the leakage,
which was not measured. The repairs at global route and in the tree stage
do what they are for, and no change is proposed for them.

6 Pessimism removal on input delays
===================================

The README said that the timer removes no clock reconvergence pessimism
from an input delay with a reference pin (run 15). Sign-off's timer, one
corner a session on run 41's final layout and SPEF with
``constraints/ttu_func.sdc``, reported the worst input paths below
(``report_checks -format full_clock_expanded``).

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - Group, check
     - Path
     - Slack (ps)
     - Removed (ps)
   * - register inputs, setup SS
     - ``s_axi_araddr[3]`` to ``u_regs.s_axi_rdata[14]``
     - 47.9
     - 25.2
   * - register inputs, hold SS
     - ``s_axi_wstrb[2]`` to ``u_regs.write_strobe[2]``
     - 63.3
     - 25.2
   * - register inputs, hold FF
     - ``s_axi_wdata[30]`` to ``u_regs.write_data[30]``
     - 33.6
     - 14.2
   * - parser inputs, setup SS
     - ``prs0_valid`` to lane 0's ``header_valid``
     - 19.4
     - 0.0
   * - parser inputs, hold FF
     - ``prs1_window[207]`` to lane 1's ``window[207]``
     - 8.3
     - 0.0

The slacks at the corners where the checks bind are run 41's sign-off
figures. On ACLK the removed pessimism is the late less the early arrival
at the divider's buffer, where ACLK is defined (197.5 less 172.3 ps at
SS). The reference register (at SS
``u_regs.write_data[23]``) and the capturing register also share the test
clock mux and ACLK's root buffer, whose 9.7 ps at SS stay. On the core clock
nothing is removed, although the reference and capturing registers share
the root buffer and, on the setup path at SS, one level of the tree below
it. The README line now says so.

7 Not checked
=============

The copy with the downsizing set back keeps the routed repair stage's wires and
parasitics, which were routed and extracted for the smaller cells, and its
hold repair had run after the downsizing. The proposed change has not been
run through the flow or through sign-off. A cell that one stage made SLVT
and that a later stage's repair kept so counts at the first stage. How the
spares' placement changed the tree and the wires was not separated from the
other changes of release 1.5. The leakage by cause rests on the Liberty
means, not on the activity.
