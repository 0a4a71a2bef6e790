=====================================
Run 23: clock of the window registers
=====================================

1 Cause
=======

Run 20 put 12.1 ps of each parser input's 51 ps of padding on the window
register's clock leaf, which arrives after the mean arrival that the input
delay counts from. The 512 window registers hang from 24 leaves under one
BUFx12, ``clkbuf_5_13__f_clk``, which drives those leaves alone. At FF on
release 1.1 they arrive at a mean of 208.1 ps, against 194.9 ps for all
7,826 registers and a latest of 213.3 ps. That buffer took 31.4 ps, from
146.3 to 177.7 ps, and its leaves another 27 to 33 ps.

2 Forms
=======

23a. The leaves and the buffer above them one size up (BUFx8 to BUFx12,
BUFx12 to BUFx24), 25 buffers in the tree stage. The buffer then took 32.2
ps against 31.4: its wire sets the delay, not its drive. The window
registers arrived at a mean of 207.2 ps, the hold cells stayed at 4,374,
and the tree stage's hold fallback put a buffer on each scan output, which
the flow's constraints then read 28.5 ps short of setup. Not kept.

23b. The buffer above the window leaves moved one level up the tree, onto
the input net of the buffer that drove it, in the tree stage before any
repair. The window registers then arrived at a mean of 193.3 ps at FF
(latest 204.8), against 193.5 ps for all registers, and their parser
inputs needed a buffer's delay less. The tree stage's hold fallback now
skips ports, whose hold the scan output buffers of the routed repair
settle. The table gives the final layouts with the delay cells in LVT
(form 22b) and in RVT (form 22a), both with the parser inputs apart.

============================  ===========  ===========  ===========
Figure                        Release 1.1  23b, LVT     23b, RVT
============================  ===========  ===========  ===========
Hold cells, tree stage        3,705        2,143        2,076
Hold cells, final             4,365        3,857        3,472
Parser input hold cells       2,639        1,862        1,781
Flow's final setup, SS (ps)   +8.5         +4.1         -1.8
============================  ===========  ===========  ===========

3 Repair margin and downsizing
==============================

With the routed repair's setup margin at 12 ps, its downsizing step after
the setup repair and the LVT delay cells, the final layout held 3,891 hold
cells (282.3 um2) and 6,257.9 um2 of cells, and went through the sign-off
command. It failed two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 186 s
           fail slew/func/SS: 6 pins over; worst _40986_/C1 0.3833 ns (at most 0.32), load_slew12619/Y 0.3818 ns (at most 0.32)
   FAIL  record       19 of 20 items passed, 0 s
           fail cell_area_um2: 6257.9, recorded as 6472 (within 129)

The routed hold repair had resized the slew buffer ``load_slew12619`` on a
long net from BUFx2 into HB1xp67, and the flavour stage then made it RVT.
The record fails on any layout whose cell area moves by more than 2% from
the recorded one, and is renewed for a release. Its other figures:

============================  ===========  ===========
Figure                        Release 1.1  Run 23
============================  ===========  ===========
WNS func, SS (ps)             +11.7        +10.1
Hold func, FF (ps)            +6.6         +5.6
Hold shift, FF (ps)           +6.6         +5.4
Skew func, SS / FF (ps)       46.1 / 35.0  52.4 / 34.2
Port register skew (ps)       24.2         29.5
Power, virus (mW)             238.77       236.95
Drop VDD (mV)                 8.48         8.53
============================  ===========  ===========

The earliest register at SS is now a window register (305.0 ps), where the
latest stays a lane update register (357.3 ps). Form 23b is kept; the
margin and downsizing steps return in run 25.
