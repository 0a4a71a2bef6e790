======================================================
Run 35: trial layout with a bypass mux on every branch
======================================================

1 Run
=====

The RTL of commit 62b95fa puts a kit-cell AO22 bypass mux on every read
branch of every SRAM (specification, section 7.5.1), and synthesis keeps
them as instantiated (commit 1552595). The layout was built from synthesis
to the final stage with eight threads, then signed off in full. It judged the
lookup muxes of the design review's R16 at placement, after the tree and
after routing, against the same layout of release 1.3 (run 33, and its
placement rebuilt from commit 6f16801 with the same thread count).

2 Read branches
===============

The worst setup slack of each read branch at SS is listed below. Placement
and tree figures are the layout tool's estimates from placement, the first
with ideal clocks and the second with the built tree, and the routed figures
come from the extracted layout with sign-off's timer.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Branch
     - Placed, 1.3
     - Placed, run 35
     - Tree, 1.3
     - Tree, run 35
     - Routed, 1.3
     - Routed, run 35
   * - Filter, lookup (cycle 3)
     - +29.0
     - +23.2
     - +8.6
     - +35.4
     - +15.4
     - +18.1
   * - Table, lookup (cycle 4)
     - +7.5
     - -29.2
     - +6.1
     - -13.8
     - +13.5
     - +6.7
   * - Action, lookup
     - +195.9
     - +133.4
     - +163.6
     - +79.8
     - +136.4
     - +26.8
   * - Filter, update engine
     - +156.4
     - +147.7
     - +154.5
     - +130.8
     - +117.2
     - +56.5
   * - Table, update engine
     - +102.8
     - +75.0
     - +54.8
     - +25.0
     - +20.5
     - +22.0
   * - Collar, worst SRAM
     - +26.9
     - +48.0
     - -5.4
     - +12.5
     - +15.5
     - +20.1

The table lookup mux misses cycle 4 at placement and after the tree, and
meets it after routing only because the tree stage clocked the action banks
late. Its path at SS, from a subtable's read data to an action bank's clock
gate enable, shows the mux's share: 54.2 ps for an AO22x1 in SLVT that the
placer put beside the compares, so that the macro's output drives 24.2 fF of
wire into it.

.. code-block:: text

   u_subtable_0.u_ram/clk                                   358.4
   u_subtable_0.u_ram/rd_out[65]            24.2 fF   239.8  598.2
   g_bit[65].u_lookup_mux/Y (AO22x1_SL)      2.3 fF    54.2  652.4
   _048178_/Y (XNOR2x1_SL)                              21.2  673.5
   ...
   u_action.u_bank.u_clock_gate.u_icg/ENA                     898.3
   clock u_icg/CLK                                           286.9
   slack                                                      +6.7

In release 1.3 the same leg took 5.4 ps from the read data to its first
gate.

3 Result
========

Every timing check of sign-off passed, and the sign-off run failed two
checks, both for the layout, not for the logic:

.. code-block:: text

   FAIL  goals        fail die_area_um2/max: 73293 (at most 71470)
   FAIL  record       fail synth_cells: 43613, recorded as 33410 (within 668)
   SIGNOFF FAIL ttu (not signed off): 27 passed; failed: goals, record
   setup +6.7 ps func SS, hold +9.7 ps func FF, +10.1 ps shift FF

The floorplan sized the core from the netlist's area, so the 4,252 muxes
and the other test logic grew the die from 71,384 to 73,293 um2. The project's
skew check then failed:

.. code-block:: text

   corner SS  skew   75.7 ps  earliest 326.3 ps ...u_filter.u_bank_a.u_ram/clk
                              latest   402.0 ps ...u_action.u_bank.u_ram/clk
   FAIL: skew 75.7 ps at SS over 60 ps

The tree stage moves an SRAM's clock later where its inputs have less slack
than its outputs. With the table mux on cycle 4, it moved the four action
banks 54.8 to 57.7 ps and the eight subtables about 30 ps (1.3 moved two
action banks, 33.4 and 58.4 ps), and nothing bounded the moves by the skew
limit.

The sign-off mutant check noted one survivor, the B1 pin of an update mux
stuck at 1: the bypass leg acts only with the bypass register at 1, which
only a scan load sets, so no functional run can see it.

4 Found on the way
==================

The flow's final timing, read by the layout tool's own timer, gave
``scan_out[8]`` -1.2 ps at SS and ``scan_out[12]`` -1.3 ps at FF, where
sign-off gave +33.9 and +58.5 ps. The layout tool took as the mean clock
arrival of the port budgets a register 42 ps earlier than sign-off's. The
final timing now runs in OpenROAD's timer (commit d8c7c47), and read the
routed layout of this run as sign-off did.

5 Decisions
===========

1. The table lookup mux is not kept on this evidence: its cycle 4 needs the
   action banks clocked outside the skew limit (runs 36 and 37 try two more
   forms).
2. The tree stage holds SRAM clock moves inside the tree's skew window.
3. The floorplan keeps the outline of RTL freeze.
