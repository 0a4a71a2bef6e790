=====================================================
Run 41: layout with spare cells, output budgets fixed
=====================================================

1 Run
=====

The layout was rebuilt from synthesis with eight threads on release 1.4's
outline, pins, macro places and power grid, with the flow of commit aed63b3:
spare cell clusters placed after global placement, and the flow's constraints
reading output budgets as sign-off reads them. Synthesis gave release 1.4's
netlist again, so the floorplan and power grid stages gave their earlier
results. One pass from placement to the final stage took 8 minutes 47
seconds, and a second pass at the same thread count gave the same final
timing reports. ``signoff run signoff/ttu.toml --only slack,electrical`` then
passed on the final layout (final DEF MD5 495edae5...).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 135 s
   PASS  slack        36 of 36 items passed, 135 s
   figures: period_ns=0.6667 setup_slack_ns=0.001532 hold_slack_ns=0.007928

The whole sign-off then ran twice in the project's tree. The first run
failed only the record check, on the cell area that the spares raise
(7,135.4 um2 against 6,948.7 recorded); the second, with ``--record``,
renewed ``runs/signoff.csv``.

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail cell_area_um2: 7135.4, recorded as 6948.7 (within 139)
   SIGNOFF PASS ttu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the layout with ``make measure`` (13 checks, the
spare reach check among them).

A trial of the spare script on release 1.4's stages, before this run, laid
123 clusters: each action channel's line ran the whole core height, the bays
and the east strip took staggered grids, and four clusters stood level with
the action banks' centres, which the first reach check counted as logic
cells. The grid now lets a region narrower than 36 um take one line where
that needs fewer clusters, and the reach check leaves the macros out, since a
fix reaches an SRAM at its pins in the channel. That trial also missed setup
by 6.8 ps at ``scan_out[9]`` with the old reading of the output budgets.

2 Spare cells
=============

The 104 clusters stand by region as listed below. The place stage printed
the worst distance from a sampled point of each region's rows to a spare of
each function. Three clusters stand off their grid point: two at the band's
west edge beside the held port buffers (cells up to 5.7 um from the point)
and one beside a gap of one site.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Region
     - Form
     - Clusters
     - Worst sampled reach
   * - band between the rows
     - staggered
     - 27
     - 18.90 um
   * - pair channels
     - line
     - 8 x 3 = 24
     - 19.20 um
   * - action channels
     - line, odd
     - 2 x 9 = 18
     - 17.38 um
   * - bays
     - line
     - 4 x 5 = 20
     - 17.55 um
   * - east strip
     - line
     - 15
     - 19.48 um
   * - total
     -
     - 104
     -

Each master has 104 instances, and AO22x1 has 208, so the layout holds
1,768 spares. They take 239.6 um2 and, by the Liberty files' mean leakage,
26.4 uW at SS and 2.7 uW at TT. The reach check on the final layout:

.. code-block:: text

   logic cells 50133
   left out of the logic cells: taps 5750, fill 33840, decaps 81182, macros 20, spares 1768
       and2           104     18.98       0  spare_c48_and2            _068660_ at 149.55, 184.27
       or2            104     18.98       0  spare_c30_or2             _054088_ at 64.67, 4.46
   PASS: every logic cell within 20 um of a spare of each function

The picture below marks the spare clusters in red, each drawn 1 um larger
than it is, over the macros (green) and the other cells (grey).

.. image:: spares.png
   :width: 480

Every stage compared the spares with the list that placement wrote. Each
printed the same line, with its own name:

.. code-block:: text

   spares: place, 1768 of 1768 cells in 104 clusters, 0 moved, 0 resized, 0 removed, 0 renamed, 0 added, 0 unfixed, 0 wired, 0 untouched

The stages place, cts, groute, droute, eco, vt and final all printed it. Both
stitch passes left the 104 spare scan flip-flops out and built 16 chains of
504 and 505 flip-flops, as in release 1.4. The flavour stage left all 1,768
spares out, which would otherwise all have been RVT candidates. The sizing
repairs warned once for each tie net that its pin count was high and left it
so, since the net is dont_touch.

The utilization of the core, taps and macros included, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Run 41
   * - standard cells, spares aside
     - 49,579, 6,948.7 um2
     - 50,133, 6,895.8 um2
   * - spares
     - none
     - 1,768, 239.6 um2
   * - utilization without spares
     - 64.55%
     - 64.47%
   * - utilization with spares
     - 64.55%
     - 64.83%

3 Output budgets in the layout timer
====================================

The layout timer and sign-off's timer read the same final layout of release
1.4 with its constraints. Input paths agreed within 0.3 ps. Every output
path differed, as in the lines below: the layout timer took the reference
register's early arrival (280.2 ps) for the setup check and removed 6.0 ps of
shared clock path, where sign-off's timer, in a session with both corners loaded, took the
late arrival of its reference register (322.6 ps) and removed nothing.

.. code-block:: text

   layout timer                                   sign-off's timer
     0.5  946.9 ^ ...bucket_row[0][127]/CLK         0.6  989.3 ^ u_update.entry[1][4]/CLK
   -20.0  926.9   clock uncertainty               -20.0  969.3   clock uncertainty
     6.0  932.9   clock reconvergence pessimism     0.0  969.3   clock reconvergence pessimism
  -530.0  402.9   output external delay          -530.0  439.3   output external delay
   -33.3          slack (VIOLATED) scan_out[9]      3.2          slack (MET)

The cause lies in the tool, and the flow cannot change it. The flow's
constraints now set each core-clock output delay against the clock alone,
less the reference register's arrival as sign-off reads it: the late arrival
of the slow corner for ``-max`` and the early one of the fast corner for
``-min``. Each stage reads them through ``flow/output_budgets.tcl``. The
slacks of the worst path of each port group at the corner where its check
binds are listed below, first on release 1.4's layout with the old and new
readings, then on this run's layout. All come from ``make path-classes`` or
the same sessions.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group, check
     - 1.4, layout timer before
     - 1.4, layout timer after
     - 1.4, sign-off
     - 41, layout timer
     - 41, sign-off
     - 41, difference
   * - parser inputs, setup SS
     - 7.2
     - 7.2
     - 7.4
     - 19.6
     - 19.4
     - +0.2
   * - parser outputs, setup SS
     - 21.0
     - 57.4
     - 57.2
     - 31.3
     - 31.6
     - -0.3
   * - downstream outputs, setup SS
     - 24.4
     - 60.8
     - 60.7
     - 30.1
     - 30.5
     - -0.4
   * - test outputs, setup SS
     - -33.3
     - 3.1
     - 3.0
     - 11.5
     - 11.9
     - -0.4
   * - register inputs, setup SS
     - 22.7
     - 22.7
     - 45.6
     - 20.5
     - 47.9
     - -27.4
   * - register outputs, setup SS
     - 372.7
     - 372.7
     - 386.6
     - 374.0
     - 386.6
     - -12.6
   * - parser inputs, hold FF
     - 6.5
     - 6.5
     - 6.4
     - 7.9
     - 8.3
     - -0.4
   * - parser outputs, hold FF
     - 44.6
     - 67.1
     - 67.2
     - 68.3
     - 68.0
     - +0.3
   * - downstream outputs, hold FF
     - 16.4
     - 38.9
     - 39.0
     - 37.8
     - 37.4
     - +0.4
   * - test inputs, hold FF
     - 13.0
     - 13.0
     - 12.9
     - 17.2
     - 17.6
     - -0.4
   * - test outputs, hold FF
     - -1.0
     - 21.5
     - 21.5
     - 27.8
     - 27.4
     - +0.4
   * - register inputs, hold FF
     - 19.3
     - 19.3
     - 29.7
     - 20.4
     - 33.6
     - -13.2
   * - register outputs, hold FF
     - 43.2
     - 43.2
     - 51.9
     - 41.8
     - 50.4
     - -8.6

Every group of the core clock agrees within 0.4 ps. The register port on
ACLK keeps its reference pin, because the layout timer adds ACLK's source
latency through the divider to a port delay without one, and its paths read
8.6 to 27.4 ps worse in the layout timer. Sign-off's timer removes pessimism
along that source path (21.2 ps on ``s_axi_rdata[19]`` at SS), and the
layout timer does not. That difference lies in the tool as well. It errs on
the safe side, where the register port's slacks at sign-off are 33.6 ps and
more. In shift mode every group agrees within 2 ps except the register
inputs at SS (-3.9 ps, 2.2 ns of slack). Setup at FF and hold at SS read the
other corner's reference arrival in the layout timer, since a delay has one
``-max`` and one ``-min`` value; those slacks exceed 100 ps.

The final timing report stays in sign-off's timer, which reads the
constraints unchanged.

4 Timing by path class
======================

The worst path of each class in sign-off's timer, one corner a session, on
release 1.4's layout and on this run's, is listed below (func mode, ps).

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 40

   * - Class, check
     - Release 1.4
     - Run 41
     - Cause of the change
   * - cycle 3, setup SS
     - 18.8
     - 12.4
     - placement; the path ends at a table subtable's clock gate
   * - cycle 4, setup SS
     - 16.0
     - 1.5
     - the tree stage clocked lane 1's double-type subtables 30.6 and
       30.1 ps later, as their cycle 3 inputs read -18.5 and -24.6 ps on
       placed wires; their read data then reach the action bank later
   * - executor rows, setup SS
     - 19.9
     - 19.9
     -
   * - parser inputs, setup SS
     - 7.4
     - 19.4
     - placement
   * - parser outputs, setup SS
     - 57.2
     - 31.6
     - the repairs now read the budget as sign-off and stop at their margin
   * - downstream outputs, setup SS
     - 60.7
     - 30.5
     - as parser outputs
   * - register inputs, setup SS
     - 45.6
     - 47.9
     -
   * - register outputs, setup SS
     - 386.6
     - 386.6
     -
   * - test outputs, setup SS
     - 3.0
     - 11.9
     - the repairs and the setup floor of the flavour stage now see
       ``scan_out[9]`` as sign-off does
   * - cycle 3, hold FF
     - 198.0
     - 215.5
     -
   * - cycle 4, hold FF
     - 202.3
     - 203.5
     -
   * - executor rows, hold FF
     - 23.3
     - 9.9
     - the subtable clocked 30.6 ps later takes its write data later
   * - parser inputs, hold FF
     - 6.4
     - 8.3
     -
   * - parser outputs, hold FF
     - 67.2
     - 68.0
     -
   * - downstream outputs, hold FF
     - 39.0
     - 37.4
     -
   * - register inputs, hold FF
     - 29.7
     - 33.6
     -
   * - register outputs, hold FF
     - 51.9
     - 50.4
     -
   * - test inputs, hold FF
     - 12.9
     - 17.6
     -
   * - test outputs, hold FF
     - 21.5
     - 27.4
     -

The worst setup path is now cycle 4 into lane 1's double-type action bank,
whose cells are all SLVT already, at +1.5 ps. Its margin was decided at the
tree stage, which judged the subtable's inputs worse than its outputs on
placed wires. Setup holds at every corner, so no further pass was run. The
worst hold is +7.9 ps at FF.

5 Flavours, leakage and clocks
==============================

The flavour stage swapped 6,864 of 9,263 SLVT cells to LVT and 32,289 LVT
cells to RVT, and left out every spare. The layout holds 2,811 SLVT cells
(5.4%) against release 1.4's 1,484 (3.0%); the cause of the larger count
ahead of the flavour stage was not traced. The standard cells' leakage, by
``make power-breakdown`` on the sign-off activity, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Leakage
     - Release 1.4
     - Run 41
   * - standard cells, SS 100 C
     - 345.9 uW
     - 456.1 uW (RVT 53.3, LVT 209.1, SLVT 193.7)
   * - standard cells, TT
     - 40.8 uW
     - 56.8 uW (RVT 3.9, LVT 21.8, SLVT 31.1)

The spares' share is about 26 uW at SS by the Liberty means, and the rest
follows the SLVT count. The tree builder put a level of four branch buffers
on the root net, which now also drives the ACLK divider register and two
leaf buffers, against the divider and two leaves in release 1.4. The clock
pin slew at TT is worst at the divider register, 47.5 ps against 25.0, within
the 60 ps limit. The IR hot spot at VDD (107.5, 177.5) of release 1.4 is
cleared on this layout (0.06 mV below the bins around it); all six followed
regions lie within 0.62 mV.

6 Not checked here
==================

The stuck-at patterns are run 42's. The release run from a clean clone is
run 43. The leakage figures of
section 2 are the Liberty files' means, not a power analysis.
