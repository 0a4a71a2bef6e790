=====================================================
Run 27: register port reset at ACLK's falling edges
=====================================================

1 Cause
=======

The bench's crossing runs (specification, section 12.4) found one crossing
from ``clk`` into ACLK whose outcome depends on the order of the two clocks
at a shared edge. ``port_reset`` rose at the third ``clk`` edge after
``s_axi_aresetn`` fell. When ACLK rose at the first edge, it rose at the
third as well. The hardware's register port then took the old value of
``port_reset`` and was reset at ACLK edge 3, while a zero-delay simulation,
in which ACLK follows its divider register by a delta, took the new value
and reset the port at edge 2. Neither the sign-off bench nor a netlist
simulation could show the hardware's edge.

The run of every bench run with the register port taking its ``clk``-domain
inputs before ACLK, as the hardware does, showed it on the RTL of release
1.2, with the new timed checks of the AXI reset's edges in the bench:

.. code-block:: text

   test=reset_axi         new    FAIL
   old    port_reset              9          9
   new    port_reset              9          9
   crossings: port_reset changed at 9 ACLK edges
   crossings: FAIL (2)

2 Fix
=====

``port_reset`` now changes only at ``clk`` edges on which ACLK falls, or
while the divider is held. The edges are marked by ``aclk_phase``, a new
``clk`` register on the balanced tree that toggles with the divider. The
divider's own output was not used as the enable, because it is the source of
the ACLK tree and a data load on it would enter the clock tree. The port is
now reset at ACLK edge 3 in the phase in which ACLK rises at the first
``clk`` edge, and at edge 2 in the other, in both orders. The end of the
reset is unchanged: ACLK restarts at ``clk`` edge 4 after the rise and the
ready outputs rise after ACLK edge 3.

On the fixed RTL all 24 runs (12 bench runs in each order) pass and
``port_reset`` changes at no ACLK edge:

.. code-block:: text

   test=reset_axi         new    PASS
   test=reset_axi         old    PASS
   old    port_reset              0          0
   new    port_reset              0          0
   crossings: PASS

3 Layout
========

The RTL change took the layout through a full rebuild, from synthesis on,
with the flow of release 1.2 unchanged: 7 minutes 12 seconds at 8 threads.
The synthesized netlist came out different beyond the one register, so the
placement, tree and repairs all differ from run 26. The sign-off command's
timing and electrical groups on the rebuilt layout gave the figures below,
beside run 26's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 26
     - Run 27
   * - standard cells
     - 45,764
     - 46,509
   * - scan flip-flops
     - 7,826
     - 7,827
   * - cell area, sign-off's record (um2)
     - 6,258.3
     - 6,325.8 (run 28)
   * - synthesized cells
     - 33,823
     - 33,410 (run 28)
   * - hold cells in the final DEF
     - 2,272
     - 1,984
   * - RVT / LVT share
     - 64.4% / 28.5%
     - 65.8% / 27.5%
   * - func setup SS (ps)
     - +13.98
     - +14.78
   * - func hold FF (ps)
     - +7.36
     - +8.86
   * - shift setup SS (ps)
     - +140.0
     - +144.5
   * - shift hold FF (ps)
     - +7.25
     - +8.73

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 126 s
   PASS  slack        36 of 36 items passed, 126 s
   figures: period_ns=0.6667 setup_slack_ns=0.014779 hold_slack_ns=0.008729

The chains now hold 13 of 489 and 3 of 490 flip-flops. The run ran on the
tree of commit 00b5cc6, before it was committed. The whole sign-off of this
layout is run 28.

4 Not checked here
==================

Only the timing and electrical groups ran on this layout in this run;
equivalence, the netlist benches, power, IR drop and the decks ran in run 28.
