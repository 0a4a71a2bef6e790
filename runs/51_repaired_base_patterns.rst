==============================================
Run 51: stuck-at patterns of the repaired base
==============================================

1 Run
=====

``make patterns`` ran with eight threads on the final netlist of run 50,
first with the generator's default of 160 select faults for the write-read
step (run 51a, 1,778 s), then with 640 (run 51, 3,452 s, beside the
sign-off command of run 52). Run 51a left the test coverage with the bist
class at 97.89%, under the bound of 98.0% that the pattern check holds.

.. code-block:: text

   run 51a  three captures, SAT: select faults: 160 of 3228 given to the solver, 1036 left
   run 51a  final  detected 158410  chain 56871  bist 1037  redundant 5037  blocked 169  unused 5616  sram 4590  aborted 53
   run 51   three captures, SAT: select faults: 640 of 3228 given to the solver, 553 left
   run 51   final  detected 158894  chain 56871  bist 1037  redundant 5037  blocked 169  unused 5616  sram 4106  aborted 53
   run 51   read-back of build/ttu/patterns/ttu.patterns: 4661 patterns, 0 mismatches

The sram class of run 51a held 1,036 select faults, those whose bypass
select stuck at the memory value shows only through a word written and read
back, and 933 of them were never given to the solver. The other classes
matched those of release 1.5 within the netlist's growth (896 more
collapsed faults, from the BIST counters, ``port_quiet`` and the 16 scan
output gates). The one justified change was to give the write-read step
more of those faults, and commit 6f05dc7 sets 640 in ``make patterns``.

2 Coverage
==========

The figures of both runs are listed below beside run 42's, the patterns of
releases 1.5 to 1.7.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, collapsed faults
     - Run 42
     - Run 51a
     - Run 51
   * - faults
     - 230,896
     - 231,792
     - 231,792
   * - detected, chain
     - 158,162, 56,921
     - 158,410, 56,871
     - 158,894, 56,871
   * - bist, redundant, blocked
     - 915, 4,983, 164
     - 1,037, 5,037, 169
     - 1,037, 5,037, 169
   * - sram, aborted
     - 4,066, 60
     - 4,590, 53
     - 4,106, 53
   * - test coverage
     - 97.71%
     - 97.43%
     - 97.64%
   * - test coverage with bist
     - 98.12%
     - 97.89%
     - 98.11%
   * - patterns, of them three captures
     - 4,495, 492
     - 4,539, 503
     - 4,661, 625

The blocked class gives one cause for 168 of its 169 faults, a test that
needs ``test_mode`` at 0, ``scan_en`` at 1 or ``scan_in`` driven in
capture; the scan output gates' ``test_mode`` inputs were not counted
apart. The proof of the patterns ran in run 52.

3 Not checked
=============

Run 51 ran beside the sign-off command, so its run time is not that of the
generator alone. Whether 640 select faults give the same pattern file at
another thread count was not tried.
