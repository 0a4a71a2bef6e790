==========================================================
Run 50: base layout of the repaired RTL, scan output gates
==========================================================

1 Run
=====

The layout was rebuilt from synthesis with eight threads on the outline,
pins, macro places and power grid of release 1.5, with the RTL of commits
853b370 (commands written after a BIST start wait for the run's end) and
c00e9bc (``port_quiet`` holds the register port's handshake outputs at power-up),
and the scan stitch of commit e872ebc, which puts an AND2 with
``test_mode`` ahead of each scan output's port buffer. It replaces the
metal-only ECO of releases 1.6 and 1.7: the scan output gates and the
revision now stand in the base. The whole flow, synthesis to the views,
took 16 minutes 21 seconds, of which the stages themselves 15 minutes 5
seconds.

Synthesis gave 41,003 cells, 8,077 of them registers (41,024 and 8,068 in
releases 1.4 to 1.7); the sign-off command counts 40,983. Equivalence of the final netlist with the RTL
passed in 14 s (``make equivalence``).

.. code-block:: text

   cells 41003
   registers 8077
   equivalence: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 20
   standard cells    51498
   router violations 0
   antenna nets      0

The layout-side checks of the sign-off command then ran on the final layout
with ``--only`` (all but the function, power, IR and deck checks), and every
one passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 284 s
   PASS  electrical   13 of 13 items passed, 282 s
   PASS  rtl          7 of 7 items passed, 459 s
   PASS  exceptions, clocks, constrained, sdc, routing, grid, crossings, equiv
   figures: setup_slack_func_SS_ns=0.009437 hold_slack_func_FF_ns=0.003184
            hold_slack_shift_FF_ns=0.003632 clock_slew_ps=50.65

The audit of the func constraints at SS, which times every port before and
after the exceptions, took 31 minutes on one thread, the longest step; it
reads the new false path from ``port_quiet`` to the five handshake outputs
with its reason and found it matching real paths.

2 Timing and cells
==================

The figures of the final layout are listed below beside those of run 41,
the base of releases 1.5 to 1.7, both from the sign-off command's timing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 41
     - Run 50
   * - setup, func, SS
     - +1.5 ps
     - +9.4 ps
   * - hold, func, worst corner
     - +7.9 ps
     - +3.2 ps (FF)
   * - shift setup, SS
     - +326.6 ps
     - +315.9 ps
   * - standard cells
     - 51,901 with 1,768 spares
     - 51,498 with 1,768 spares
   * - SLVT cells
     - 5.4%
     - 4.4% (2,255)
   * - routed utilization
     - 64.8%
     - 65.0%

The Vt stage moved 6,291 SLVT cells to LVT and 33,537 LVT cells to RVT,
leaving 65.1% RVT, 30.5% LVT and 4.4% SLVT, and cut the flow's slow-corner
leakage estimate from 3,569.5 to 2,964.7 uW. The worst setup path is in
the clk group at +9.4 ps in the layout timer as well.

Hold at FF is the figure that moved most: +3.2 ps against +7.9 ps, on the
parser inputs into lane 0's ingress registers (``prs0_window[35]``, then
``[49]`` and ``[33]``), read alike by the layout timer and the sign-off
command. The routed repair took 241 hold buffers off 241 parser inputs,
keeping 7 ps on its own estimate, and ended at +6.9 ps worst hold before
the 1,955 nets that it rerouted were extracted again; on extraction those
inputs read +3.3 ps. The trim thus judges the rerouted nets on estimated
wires. The clock tree stage put in 2,687 hold cells.

3 Own checks
============

Every own check that reads the layout passed, and the floorplan check ended
open on its listed miss.

.. code-block:: text

   corner SS  skew   50.6 ps   (func and shift)
   corner FF  skew   38.3 ps
   PASS: every logic cell within 20 um of a spare of each function
   info   placed utilization 0.645, with 2.3 um2 of cells added after the scan stage
   MISS   utilization 63.1% against 62%, tolerance 1 point; listed as ttu/floorplan/utilization
   FLOORPLAN CHECK OPEN: 1 listed in signoff/pending

The scan shift simulation passed through all 16 chains, 4 of 504 and 12 of
505 flip-flops, with the AND gates on the scan outputs held open by
``test_mode``. The picture of the layout is ``runs/layout.png`` and that of
the spares ``runs/spares.png``, both of this run.

4 Not checked here
==================

The deck checks, power, IR drop and the function checks of the sign-off
command ran in run 52, and the patterns in run 51. The gatesim check runs
the bench on this netlist there.
