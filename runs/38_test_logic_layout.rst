==========================================================
Run 38: layout of the memory test logic, sign-off record
==========================================================

1 Run
=====

The RTL of commit 47da530 keeps a bypass mux on every read branch but the
table subtables' lookup branches (runs 35 to 37). The layout was rebuilt from
synthesis with eight threads on release 1.3's outline, pins, macro places and
power grid, and took six passes through the later stages, each started at
the stage that its fix changed. The last layout was then signed off with
``signoff run signoff/ttu.toml --record``, which renewed
``runs/signoff.csv``, and the own checks were run on it one by one.

2 Passes
========

The floorplan first sized the core from the netlist's area, as at RTL
freeze, and the test logic took the die to 73,293 um2 in run 35, over the
die area goal. The floorplan now keeps the outline of RTL freeze, 283.176 x
235.98 um (commit 3f29dda). Each later pass met one fault of the layout,
listed below with its fix.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Found
     - Cause
     - Fix
   * - setup -0.8 ps at ``scan_out[9]``
     - the chain ended on the flip-flop nearest the pin, clocked 40 ps after
       the mean arrival that the output budget counts from
     - the stitch after the tree takes, of the eight nearest, the one
       clocked nearest the mean (commit a36a263)
   * - setup -8.0 ps into the filter row registers
     - five hold buffers, set on estimated wires at the tree stage for an
       SRAM's write data, kept 58 ps of hold at FF on a net that the filter
       row logic shares
     - the routed repair takes hold buffers off failing paths while hold
       keeps its margin: 4 of 9 came off (commit 0397959)
   * - setup -0.1 ps into a filter bank's address
     - three hold buffers on the SRAM address and an LVT OA332 left after
       the repair
     - the flavour stage gives cells on register and SRAM paths under 5 ps
       their SLVT twins: 7 cells (commit 726cb90)
   * - slew 320.7 ps against 320 at 39 bypass mux pins (sign-off)
     - the bypass select nets are constant in the flow's constraints, and
       the layout tool read this one at 262 ps
     - one buffer for every 24 mux select pins (297 on 161 nets), and the
       flavour stage reads slew in shift mode too, at 304 ps (commit
       aeeb4ca)
   * - port skew 33.35 ps against 33.33 at a parser input register
       (sign-off)
     - the tree builder hung seven parser input registers with a filter
       bank's collar registers on one leaf, 33.4 ps ahead of the mean
     - the routed repair puts a buffer ahead of each leaf whose input port
       register arrives more than 28 ps ahead: 13 leaves (commit 455b7b7)

The sign-off reports of the fourth and fifth passes gave:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 39 pins over; worst rebuffer14384/A 0.3207 ns (at most 0.32)
   FAIL  clocks       12 of 13 items passed
         fail port_skew/func/SS/clk: 0.033352 ns (at most 0.033335),
         ...u_ingress.window[254]$_DFF_P_/CLK at 0.2671, mean 0.3005

3 Result
========

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       13 of 13 items passed
   router violations 0
   worst setup slack slow 3.0
   worst hold slack fast 6.4
   corner SS  skew   44.2 ps   corner FF  skew   42.0 ps
   SLVT    1484 cells    3.0%

The figures that moved are listed below beside those of release 1.3 (run
33).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 33
     - Run 38
   * - synthesized cells
     - 33,410
     - 41,024
   * - placed standard cells
     - 46,428
     - 49,579
   * - cell area (um2)
     - 6,316.8
     - 6,948.7
   * - utilization of the outline, scan netlist
     - 62.0%
     - 63.3%
   * - setup slack, func SS (ps)
     - +13.5
     - +3.0 (``scan_out[9]``)
   * - hold slack, worst (ps)
     - +8.3 (shift FF)
     - +6.4 (func FF, a parser input)
   * - core clock skew, SS / FF (ps)
     - 50.1 / 41.9
     - 44.2 / 42.0
   * - SLVT share
     - 6.8%
     - 3.0% (1,484 of 49,579)

The test logic adds 7,614 cells to the synthesized netlist and 3,151 to the
routed one, since the layout rebuffers what synthesis built, and 631.9 um2
of cell area. The worst paths of each read branch at SS, from the layout of
the fifth pass, are listed below with the share of the bypass mux.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Branch
     - Run 33
     - Run 38
     - Mux in the path
   * - filter, lookup (cycle 3)
     - +15.4
     - +19.1
     - AO22x1 in RVT, 50.4 ps with the macro's output wire into it
   * - table, lookup (cycle 4)
     - +13.5
     - +16.0
     - none: the read data drive the compares
   * - action, lookup
     - +136.4
     - +97.4
     - AO22x1 in LVT, 100.2 ps
   * - filter, update engine
     - +117.2
     - +27.6
     - AO22x1 in RVT, 63.3 ps
   * - table, update engine
     - +20.5
     - +25.5
     - AO22x1 in RVT, 99.1 ps into 5.2 fF of wire
   * - collar, worst SRAM
     - +15.5
     - +19.4
     - the lookup or update mux, then 32 inputs to a group register

None of the 80 observe registers' inputs is a timed endpoint in func: a
search of setup paths to each ``observe`` D pin in OpenROAD's timer on the
final layout with the func constraints found none.

4 Not checked, and left
=======================

Setup at SS stands at +3.0 ps, on a scan output, against +13.5 ps in
release 1.3; the fifth pass had the skew at 59.5 ps, 0.5 ps under the limit,
which the sixth took to 44.2 ps. The layout tool's timer
still reads the port budgets from a reference register 42 ps earlier than
sign-off's, so its repairs judge the port paths wrongly; only the final
timing now runs in sign-off's timer.

The sign-off mutant check notes two survivors: B1 of an update mux stuck
at 1, and A2 of a lookup mux stuck at 1. Both act only with the bypass
register at 1, which only a scan load sets, so no functional run can show
them; the pattern proof of run 39 injects both.
