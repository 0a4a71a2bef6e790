=================================================
Run 03: first routed layout and GDS, setup missed
=================================================

1 Result
========

With 5% of M2 held back, none of M3, and a 4.32 um die margin, global
routing ended with no overflow, detailed routing with no violation and no
unrouted net, and the flow wrote the GDS in 4 minutes 12 seconds on 8
threads. Timing under the sign-off constraints, read one corner at a time on
the extracted layout, is given below.

==========================  ==========  ==========
Check                       SS          FF
==========================  ==========  ==========
func setup, clk             -38.4 ps    +33.6 ps
func setup, aclk            +107.2 ps   +351.8 ps
func hold, clk              +3.6 ps     -5.2 ps
func hold, aclk             +33.7 ps    +11.3 ps
shift hold                  +12.2 ps    -5.6 ps
skew over registers, SRAMs  50.8 ps     43.4 ps
==========================  ==========  ==========

2 Failing paths
===============

The twelve worst func setup paths, -38 to -20 ps, all run from a scan input
port to the SI pin of its chain's first flip-flop through two to four hold
buffers. The specification's 530 ps budget on the test pins leaves about
116 ps from the pin to the first flip-flop, counted from the mean clock
arrival, and the first flip-flop's clock arrives up to 56 ps before the mean
at SS. The same flip-flops miss hold at FF by 3.8 to 5.6 ps, so for them the
setup and hold window is empty: their offset from the mean differs between
the corners after routing. At the clock tree stage all 32 chain ends lay
within 10 ps of the mean; the offsets appear only with routed clock wires.

The placed design, with ideal clocks, missed by 87.8 ps on lane 1's cycle 4
path from table single, subtable 0, to its action bank (239.8 ps of SRAM
clock-to-output, then nine cells of compare and priority). That path meets
after the tree and does not appear among the sign-off misses.

3 Attempts
==========

The table lists what was tried on the chain ends and the hold repair, and
why each was kept or dropped.

======================================  ==========================  ========
Change                                  Effect                      Kept
======================================  ==========================  ========
Chain ends only on ungated flip-flops   scan_out -74 ps, SI -71 ps  no
Clock buffers before early chain ends   none, all within 10 ps      no
at the clock tree stage
ECO hold margin 10 ps instead of 5      hold unchanged, 2,006       no
                                        cells changed, not 589
Constraints read again after each       port budgets follow the     yes
estimate and extraction                 moving mean arrival
======================================  ==========================  ========

4 Open
======

The chain ends need clock arrivals near the mean at both corners after
routing, or test pins placed beside suitable flip-flops. The ECO judges hold
with both corners in one session and sees +1.2 ps where the one-corner
reading is -5.2 ps, so it repairs nothing there. The final layout has
49,230 standard cells, of which about 6,500 are hold buffers, most of them on
scan paths.
