=================================================
Run 28: sign-off and record of the rebuilt layout
=================================================

1 Run
=====

A clean clone of commit 997913e, with an empty build folder and an empty home
folder, ran ``make signoff SIGNOFF_FLAGS=--record``: synthesis, every layout
stage, the GDS merge and the views, then the sign-off command, which wrote
its figures to ``runs/signoff.csv``, then every own check, in 51 minutes 56
seconds. Its final DEF equals run 27's byte for byte. The figures moved from
release 1.2, since the RTL change of run 27 rebuilt the layout, so the record
was renewed.

.. code-block:: text

   SIGNOFF PASS ttu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   signoff      PASS     1362 s
   skew_func    PASS       82 s
   skew_shift   PASS       77 s
   vt           PASS        4 s
   slew_func    PASS       81 s
   slew_shift   PASS       84 s
   scan_shift   PASS        3 s
   reset        PASS        1 s
   crossing     PASS        8 s
   floorplan    PASS        3 s
   power_typ    PASS      291 s
   patterns     FAIL      680 s
                FAIL: fault injection found misses or fault-free mismatches

The ``patterns`` check failed on the generator's defect of run 29: the proof
passed every pattern, and 52 of the 500 injected detected faults were not
caught. Run 30 holds the fix.

2 Figures
=========

The sign-off figures that moved are listed below, beside those of run 26.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 26
     - Run 28
   * - synthesized cells
     - 33,823
     - 33,410
   * - placed standard cells
     - 45,764
     - 46,509
   * - cell area (um2)
     - 6,258.3
     - 6,325.8
   * - wire length (um)
     - 901,390
     - 919,881
   * - setup slack, func SS (ps)
     - +13.98
     - +14.78
   * - hold slack, worst (ps)
     - +7.25 (shift FF)
     - +8.73 (shift FF)
   * - setup slack, shift SS (ps)
     - +140.0
     - +144.5
   * - power at the virus workload, TT (mW)
     - 237.13
     - 237.69
   * - static drop, VDD / VSS (mV)
     - 8.48 / 8.29
     - 7.91 / 7.80
   * - core clock skew, SS / FF (ps)
     - 52.7 / 33.5
     - 51.3 / 42.6
   * - SLVT share
     - 7.1%
     - 6.7% (3,126 of 46,509)

The FF skew rose by 9.1 ps, to 42.6 ps against the limit of 60 ps, between
an action bank's SRAM clock pin (earliest, 171.4 ps) and a lane 1 register
(latest, 214.0 ps); the tree of the rebuilt layout was not inspected further.
The worst clock-pin slew at TT is 24.3 ps, and the typical-workload power
check passed with 100.00% of 174,459 pins annotated.
