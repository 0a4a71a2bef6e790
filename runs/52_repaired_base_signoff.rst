======================================================
Run 52: sign-off of the repaired base, figures renewed
======================================================

1 Run
=====

The sign-off command ran once on the layout of run 50 in the project's
tree, with ``--record``, since the layout's figures moved from those of run
41 that ``runs/signoff.csv`` held. It gave ``SIGNOFF PASS`` with every check
passing or not applicable, in 41 minutes 42 seconds with six jobs beside the pattern
generator of run 51. ``make measure`` then ran every own check, and
``make ir-maps``, ``make path-classes`` and ``make power-breakdown
POWER_CORNER=SS`` gave the figures that the README gives beside them.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 2484 s
   PASS  mutants      2 of 2 items passed, 2493 s
   PASS  ir           2 of 2 items passed, 1910 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ttu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The design is not signed off: the floorplan check ends open on the
utilization, listed in signoff/pending, and ``make measure`` names it.

.. code-block:: text

   floorplan    OPEN        5 s  build/ttu/reports/signoff/floorplan.log
                FLOORPLAN CHECK OPEN: 1 listed in signoff/pending

2 Figures
=========

The figures that moved from release 1.7's base, run 41 and its release runs,
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.7, base
     - Run 52
   * - setup, func, SS
     - +1.5 ps
     - +9.4 ps
   * - hold, func and shift, FF
     - +8.3 ps, +7.9 ps
     - +3.2 ps, +3.6 ps
   * - shift setup, SS
     - +326.6 ps
     - +315.9 ps
   * - core clock skew, SS and FF
     - 43.4 ps, 32.8 ps
     - 50.6 ps, 38.3 ps
   * - clock-pin slew at TT
     - 47.5 ps
     - 50.6 ps
   * - static drop, VDD and VSS
     - 1.28%, 1.21%
     - 1.33%, 1.29%
   * - hot spots against the bins around them
     - within 0.62 mV
     - within 0.99 mV
   * - power, virus and typical workload, TT
     - 239.35 mW, 206.0 mW
     - 239.4 mW, 206.1 mW
   * - standard-cell leakage, SS
     - 456.1 uW
     - 433.9 uW (RVT 58.6, LVT 202.6, SLVT 172.7)
   * - reach of the spares, worst function
     - 18.98 um
     - 18.95 um (or2)
   * - bench cycles of the workload run
     - 4,342
     - 4,336

The static drop's worst points are beside clock buffers: on VDD 9.28 mV at
``clkbuf_3_5__f_clk`` beside lane 1's type-0 subtables, on VSS 9.05 mV at
``clkbuf_0__010290_`` among lane 0's delay line cells. The hot spots of
release 1.0 all clear their surroundings; the closest is VDD at (67.5,
222.5) um, 0.99 mV above the bins around it, against the 1 mV bound.

In the comparison of path classes, every binding class of the core clock
agrees within 0.9 ps between the layout timer and sign-off; the register
port reads 7.5 to 24.7 ps worse in the layout timer, on the safe side as
before. Hold on the worst class, the parser inputs, is +3.2 ps in both
(run 50, section 2).

3 Own checks
============

``make measure`` ran 14 own checks, and all but the floorplan check passed.
The power-up check ran its 123 runs in 21 s. The proof of run 51's patterns
loaded every pattern through the chains at gate level with every SRAM word
unknown, caught every injected fault, and held the bound on the test
coverage with the bist class, since all 40 sampled bist faults were caught
in the BIST run.

.. code-block:: text

   2360220 cycles in 527.8 s, 4471 cycles/s, SRAM words x
   detected    injected  500  caught  500  missed    0
   chain       injected   50  caught   50  missed    0
   test logic  injected  200  caught  200  missed    0
   BIST injection: 40 injected, 40 caught, 0 missed; bound 98.00% on the test coverage with bist
   MUTANTS 9 caught 9 survived 0
   FAIL: floorplan (14 checks, logs in build/ttu/reports/signoff)

4 Not checked
=============

The run's time is not that of the sign-off command alone, since the pattern
generator ran beside it. The DRC deck ran on 150 of the die's 750 windows,
as it does by default, and the LVS check traces metal and vias to the
cells' pins without extracting devices.
