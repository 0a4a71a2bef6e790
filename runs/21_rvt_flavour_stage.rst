======================================
Run 21: RVT cells in the flavour stage
======================================

1 Cause and fix
===============

Run 20 found that the standard cells leak 796.0 uW at SS, 32% of it in the
7.1% of cells that keep SLVT, and that no cell is RVT: the flavour stage
only took SLVT cells back to LVT. RVT leaks about a seventh of LVT at SS
(BUFx2: 1.89 nW against 12.89 nW) and is some 20% slower.

The flavour stage now works in two steps on the routed layout, with no
rerouting. SLVT cells go to LVT where the setup slack through them stays at
20 ps or more, as before; then every LVT cell with an RVT twin is judged the
same way and goes to RVT, in batches of 100, each cell checked after its
batch and put back below the margin. The cells are judged with the flow's
constraints, which time the scan paths at the functional clock as well.
The whole design is then checked in each mode, func and shift, at SS for
setup and FF for hold: setup must end at the margin or no worse than it
began, hold no worse than it began, and swapped cells on the paths that
miss go back. Clock network cells, fixed cells, taps and fill stay as
built. The RVT cells join the database in this stage, and every later
stage and measurement reads their LEF and Liberty.

2 Result
========

The first form ran on the routed repair stage's layout of release 1.1,
taps included, which the final form leaves out. The stage's own summary:

.. code-block:: text

   cells swapped         8551 to LVT, 36659 to RVT
   RVT cells                     0 of  48030    0.0%  30909 of  48030   64.4%
   LVT cells                 36065 of  48030   75.1%  13707 of  48030   28.5%
   SLVT cells                11965 of  48030   24.9%   3414 of  48030    7.1%
   leakage, slow, uW                          3625.0                   3013.4
   func setup, slow, ps                          9.5                      9.6
   shift setup, slow, ps                       223.8                    184.0
   shift hold, fast, ps                          6.9                      6.7

The leakage lines include the SRAMs' 2,578.0 uW of their typical view, so
the standard cells went from 1,047.0 uW (before the SLVT step) to 435.4 uW.
The SLVT share is that of release 1.1, as the SLVT step is unchanged.

The shift hold reading fell by 0.2 ps on a scan output path, whose output
budget counts from a reference register; the swaps moved that register's
clock arrival through the clock pin loads of the swapped flip-flops, which
lie on no data path that the check can put back.

3 Not checked
=============

This form was not signed off; the release form of the stage runs in run
25, with the sign-off command's figures.
