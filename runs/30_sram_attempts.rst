=================================================================
Run 30: fault-model fix and the attempts on the sram class
=================================================================

1 Fault-model fix
=================

Run 29's injection misses were all input-pin faults on a net that feeds a
second input of the same cell. The generator now gives a pin's fault to that
pin alone, in simulation, in the SAT encoding and in collapsing, and
collapsing compares faulty functions only over input values that can occur.
The netlist holds 4,151 such cells with 21,950 pin faults on the shared
inputs. tests/cases/atpg_small gained an AO21 with A1 and A2 on one input;
the first generator fails the case and the fixed one passes it.

The runs below read run 27's netlist with single-capture patterns only
(``--sram unknown``), 8 threads, seed 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (run 29)
     - After
   * - collapsed faults
     - 197,961
     - 192,107
   * - untestable, collapsed
     - 1,373
     - 5,169
   * - detected, collapsed
     - 90,598
     - 83,179
   * - sram, collapsed
     - 49,988
     - 47,763
   * - test coverage
     - 74.36%
     - 74.23%
   * - patterns
     - 1,197
     - 1,207

Of the pin faults on shared inputs that both fault lists name, 2,752 went
from detected to untestable, 1,045 from sram to untestable and 24 from
detected to sram; the cell's output does not depend on such a pin once its
twin carries the same value. The bench then caught every injected fault:
500 detected and 50 chain faults with seeds 1 and 2, and 500 of the 2,395
detected faults on shared-net pins with seed 1. The proof of all 1,207
patterns passed over 593,126 cycles.

2 Three attempts on the sram class
==================================

Single-capture patterns never see known read data, and a fault that only an
SRAM input shows is never observed. Three pattern kinds were tried on the
same netlist, each a real run proved by the bench:

1. Single capture, random patterns then SAT on each fault's cone (the
   column "after" above).
2. Read patterns: the test procedure runs the memory BIST first, whose last
   element leaves every word at 0; patterns hold every ``we_in`` at 0 in
   every capture, so a read in the first capture makes the read data a
   known 0 for the second. The bench zeroes the SRAM models' arrays in place
   of the BIST.
3. Write-read patterns: three captures, a word written in the first, the
   same address read in the second (the read data register at that edge),
   and the logic behind the read data observed in the third. They rest on no
   earlier contents.

The multi-capture SAT step was bounded to 1,000 conflicts a problem and to
240 s of solving in these runs; the machine was shared with other jobs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1 single capture
     - 2 read patterns
     - 3 write-read
   * - sram faults, collapsed
     - 47,763
     - 43,708
     - 34,046
   * - detected, collapsed
     - 83,179
     - 87,215
     - 96,866
   * - test coverage
     - 74.23%
     - 76.40%
     - 81.54%
   * - multi-capture patterns
     - 0
     - 27
     - 184
   * - patterns in all
     - 1,207
     - 1,234
     - 1,355
   * - tester time at 200 MHz
     - 2,965.6 us
     - 3,032.1 us
     - 3,330.8 us
   * - faults that SAT reached
     - all
     - 25,600 of 47,697
     - 1,792 of 47,701

Read patterns gain little: with every word at 0, no address or write-data
fault can show, and the read data exercise one value of the logic behind
them. Holding every ``we_in`` at 0 brings the executors' and the BIST's state
logic into each problem, and 699 of its 2,287 problems reached the conflict
bound. Write-read patterns make the written data and the address match
visible. Their problems span three frames (about 51,600 variables), so the
solver reached few faults, but fault simulation of their 184 patterns
detected 13,717 sram faults, most of them never targeted.

Both multi-capture files passed the bench with zeroed SRAMs: the proof of
every pattern (606,410 and 666,162 cycles, no mismatch), injection of 500
detected and 50 chain faults with seeds 1 and 2, and injection of 500 faults
that only the multi-capture patterns detect. Proved without zeroing, 23 of the
27 read patterns failed with 3,856 unknown strobes, so their expected values
rest on the zeroed words.

3 Outcome
=========

Write-read patterns became the generator's default, with random fills of
their merged cubes added (run 31). Both bounds of the multi-capture step were
then made counts (3,072 faults given to SAT, at most 64 batches of fills), so
that a run repeats exactly at a fixed thread count; the time bound of these
runs made their results depend on the machine's load. The 98% aim stays out
of reach of patterns alone: run 31 gives the classes that hold it back and
the design changes that would reach it.

The combined mode (read patterns, then write-read) and a no-zeroing control of
the write-read patterns were not run.
