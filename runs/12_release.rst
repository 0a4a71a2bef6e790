=================================
Run 12: release 1.0, SIGNOFF PASS
=================================

1 Result
========

Release 1.0 is commit 268e9c8. A clean clone of it, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--release``
once: synthesis, every layout stage, the GDS merge and the views in 344
seconds, then the sign-off command with its release bars, then every own
check, in 26 minutes 46 seconds in all. The layout is the same, cell for
cell and place for place, as that of run 10.

.. code-block:: text

   SIGNOFF PASS ttu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff      PASS      980 s
   skew_func    PASS       62 s
   skew_shift   PASS       65 s
   vt           PASS        6 s
   slew_func    PASS       67 s
   slew_shift   PASS       75 s
   scan_shift   PASS        2 s
   reset        PASS        1 s
   floorplan    PASS        3 s
   PASS: 9 checks

The lock check does not apply in a clone outside the project's own tree,
where the locked limits are not at hand; the limits file it reads is the
committed one. The record check compared the run with ``runs/signoff.csv``,
written by run 10, and passed on all 20 figures.

2 Final netlist runs
====================

Memory BIST over all 20 SRAMs (the bench checks the 20 fail bits of the BIST
register) and the virus workload both pass on the final netlist, as do the
nine other bench runs. The sign-off report's lines follow.

.. code-block:: text

   gatesim final/test=bist   pass  passes from seed1, seed2, seed3, ones
   gatesim final/test=virus  pass  passes from seed1, seed2, seed3, ones

3 Views
=======

``make views`` wrote the hand-off views below into ``build/ttu/views``, each
Liberty model in a session of its own, and read the LEF and every model back
against the netlist's 1,400 ports (1,402 with VDD and VSS).

========================  ======  ==================================
View                      Size    Read-back
========================  ======  ==================================
``ttu_func_slow.lib``     3.7 MB  1,402 ports, pass
``ttu_func_typical.lib``  3.6 MB  1,402 ports, pass
``ttu_func_fast.lib``     3.6 MB  1,402 ports, pass
``ttu_shift_slow.lib``    3.7 MB  1,402 ports, pass
``ttu_shift_fast.lib``    3.7 MB  1,402 ports, pass
``ttu.lef``               243 kB  1,402 ports, pass
``ttu.v``                 11 MB   1,400 ports, the reference
``ttu_func.sdc``          677 kB  not read back
``ttu_shift.sdc``         651 kB  not read back
``ttu.spef``              110 MB  one file for every corner
``ttu.gds``               89 MB   the GDS the sign-off command read
========================  ======  ==================================

Every SRAM arc in the models rests on the SRAMs' typical-only view and is an
estimate.

4 Static drop by region
=======================

``make ir-maps`` drew the static drop of each rail from the sign-off
command's pin voltages. The maps in this folder, ``ir_vdd.png`` and
``ir_vss.png``, now show run 18; those of this run are in the history of
commit 268e9c8. The worst regions of each rail are listed below.

====  ====  ==============  =======  =====================================================
Rail  Rank  Place (um)      Drop     What lies there
====  ====  ==============  =======  =====================================================
VDD   1     (107.5, 177.5)  11.6 mV  lane 0 update logic, leaf buffer clkbuf_leaf_10_clk
VDD   2     (72.5, 37.5)    10.9 mV  channel beside lane 1's single-tag subtable 1, BUFx12
VDD   3     (67.5, 222.5)   10.1 mV  lane 0 update logic between its subtables, BUFx12
VSS   1     (157.5, 172.5)  10.0 mV  channel beside lane 0's double-tag subtable 1
VSS   2     (222.5, 7.5)    9.5 mV   lane 1 delay line beside its single-tag action bank
VSS   3     (147.5, 22.5)   8.8 mV   channel beside lane 1's double-tag subtable 0
====  ====  ==============  =======  =====================================================

Each worst region is one 5 um bin around a large clock buffer at the end of
a row beside an SRAM, 2 to 4 mV above the bins around it, where the core
grid's M5 straps stop at the macro keep-out. The SRAM rows themselves sit at
4.7 to 8.1 mV, and the west input registers, the action banks and the clock
root stand at 2 to 5 mV and need nothing. The worst rail is at 69% of the
limit (1.66% against 2.4%, or 2.07% against 3% at 1.25 times the virus
power), so no region was judged to need a grid change, and the grid is as
in run 05. Added rail vias at those row ends, or clock buffers kept off them,
would lower the peaks; neither was tried.

5 Figures
=========

The figures of the release are those of run 10; the README gives them
against their targets.

6 Not checked
=============

The handed-off SDCs were written from the constraints and were not read
back. The lock check did not run in the clone.
