===========================================
Run 20: power and hold cells of release 1.1
===========================================

1 Method
========

Run 20 builds nothing: it reads the layout of run 19, release 1.1 (commit
01223a3), as that run's clean clone left it, with two new scripts.
``make power-breakdown`` reads the layout with the sign-off command's
extracted parasitics and a pin activity file into the timer's power report
and splits it by cell group. ``make power-typical`` simulates the bench's
traffic test on the final netlist, dumps the activity of every cell, and
reads it the same way. ``make hold-cells`` classes every hold cell by the
endpoint it pads and by the stage that inserted it, and times every padded
endpoint at FF on the sign-off command's parasitics.

The groups are the SRAMs; the clock network (tree buffers, clock gates, the
ACLK mux and divider cells, and the clock pins of registers and SRAMs); the
registers without their clock pins; the hold cells; the port buffers; and
the rest, combinational logic. A register's clock pin share is the
internal power it draws with only the clocks toggling.

2 Power at the virus workload
=============================

The table gives release 1.1 at the typical corner with the sign-off
command's own virus activity and parasitics. The script's sum is 238.760 mW
against the sign-off command's 238.769 mW: the session reads the SDC's
period of 666.7 ps, where the sign-off command takes the simulated 666 ps.

=================================  =========  ========  =======  ========
Group (mW)                         Switching  Internal  Leakage  Total
=================================  =========  ========  =======  ========
SRAMs, Liberty                     0.636      0.051     2.578    3.265
Clock network                      4.868      79.897    0.002    84.767
Registers                          2.920      4.341     0.021    7.282
Hold cells                         0.311      1.332     0.006    1.648
Port buffers                       0.493      0.363     0.001    0.857
Combinational logic                6.808      2.065     0.068    8.941
Total, timer                       16.036     88.049    2.675    106.760
SRAM estimate, sign-off                                          132.000
Total                                                            238.760
=================================  =========  ========  =======  ========

Of the clock network's 84.767 mW, the SRAM clock pins take 63.651 mW (their
Liberty's energy per read, which the sign-off command counts as macro power)
and the register clock pins 12.984 mW. The tree's buffers, gates and wires
take the other 8.132 mW, the sign-off command's clock power of 8.136 mW.
Without the SRAMs, the logic draws 39.84 mW: register clock pins 33%, tree
20%, combinational logic 22%, registers 18%, hold cells 4%, port buffers 2%.

3 Power at a typical workload
=============================

The traffic test as the bench runs it, seed 1, 4,000 cycles from reset, on
the final netlist at TT, annotated 177,579 of 177,579 pins. The SRAM
estimate of the limits file assumes a read every cycle, so the last line
overstates the SRAMs at this workload.

=================================  =========  ========  =======  ========
Group (mW)                         Switching  Internal  Leakage  Total
=================================  =========  ========  =======  ========
SRAMs, Liberty                     0.215      0.130     2.578    2.923
Clock network                      4.700      47.601    0.002    52.302
Registers                          2.690      3.926     0.021    6.637
Hold cells                         0.275      1.175     0.005    1.455
Port buffers                       0.414      0.311     0.001    0.726
Combinational logic                6.248      1.863     0.066    8.176
Total, timer                       14.542     55.005    2.673    72.220
Total with the SRAM estimate                                     204.220
=================================  =========  ========  =======  ========

4 Leakage by flavour
====================

Leakage is read from the kit's Liberty at SS (0.63 V, 100 C) and at TT. The
SRAMs have one typical view, so their figure is the same at both corners.

=======  ======  ==========  ==========
Flavour  Cells   TT (uW)     SS (uW)
=======  ======  ==========  ==========
RVT      0       0.0         0.0
LVT      44,616  55.7        538.6
SLVT     3,414   41.7        257.4
SRAM     20      2,578.0     2,578.0
Total    48,050  2,675.4     3,374.0
=======  ======  ==========  ==========

The standard cells leak 796.0 uW at SS, of which the 7.1% of cells in SLVT
take 32%.

5 Hold cells by cause
=====================

The release holds 4,365 hold cells (362.95 um2). The first table classes
them by the endpoint they pad, the second by the stage that inserted them.

=================  =====  =========  ========
Class              Cells  Endpoints  um2
=================  =====  =========  ========
Parser inputs      2,639  578        218.32
Scan SI links      247    117        20.40
Scan inputs        73     16         8.81
SRAM pins          28     21         2.13
Register port      1      1          0.10
Other D pins       371    238        29.67
Other              897    618        74.47
Fan-out            109    ..         9.05
=================  =====  =========  ========

=================  ==========  ============  =============
Class              Clock tree  Global route  Routed repair
=================  ==========  ============  =============
Parser inputs      2,395       244           0
Scan SI links      104         133           10
Scan inputs        0           0             73
SRAM pins          7           13            8
Register port      1           0             0
Other D pins       87          265           19
Other              533         272           92
Fan-out            62          45            2
Total              3,189       972           204
=================  ==========  ============  =============

The routed repair stage also took 490 cells off the parser inputs and 54
off the scan inputs. "Other" is mostly a register's inverted output into
the AO21, AO222 and OAI21 selects ahead of the SRAM write data and
address, and 203 cells on lane 1's ``dn1_window`` outputs.

Hold slack at FF on the sign-off command's parasitics, for every padded
endpoint, with the padding and without it. Without it is the slack less
the early arrival across the padding, an estimate that leaves out the
lighter load of an unpadded net.

=================  =================  ============  =====================  ==========
Class              With, min/median   Ends >= 20    Without, min/median    Ends < 0
=================  =================  ============  =====================  ==========
Parser inputs      6.6 / 9.0          0             -52.8 / -42.5          578
Scan SI links      13.2 / 33.2        109           -18.0 / 8.9            26
Scan inputs        10.0 / 13.6        3             -37.8 / -25.4          16
SRAM pins          34.1 / 42.5        21            13.6 / 20.9            0
Other D pins       12.9 / 26.9        217           -14.9 / 13.7           16
Other              19.2 / 42.3        617           -47.4 / 21.9           37
=================  =================  ============  =====================  ==========

6 Causes
========

Parser inputs. Each needs about 51 ps at FF: on a sample path, 12.1 ps
because the window register's clock leaf arrives after the mean arrival
that the input delay counts from, 25.8 ps of early and late derate with no
reconvergence credit for the reference pin's clock path, 8 ps of
uncertainty and 6.4 ps of hold time. The padding leaves 6.6 to 18.5 ps, as
the 7 ps trim intends. The window registers hang from the latest leaves of
the tree, a mean 208.1 ps at FF against 194.9 ps for all registers.

Padding beyond need. 1,543 cells (126.7 um2) on the SI links, other D
pins, other ends and SRAM pins stand 20 ps or more past zero, and only 79
of their endpoints miss hold without them. The routed repair stage found
16 violating endpoints (the scan inputs) and inserted 204 cells: the
repair pads ends that already meet its margin unless told to pad only
those that miss.

Scan SI links. All 117 padded links step between two clock leaves; 94.3%
of all links join flip-flops on one leaf. The need comes from derate below
the point where the two clocks part.

Chains. The parser chains are BUFx2 and BUFx4 in LVT, 4 to 6 a chain. The
kit's delay cells give more delay for their area (HB4xp67 in LVT 37.8 ps
at FF in 0.102 um2, BUFx2 12.4 ps in 0.073 um2), at about the same delay
at SS for each picosecond at FF in LVT (2.17 against 2.14 for BUFx2,
measured in place), and 13% more in RVT.

7 Not checked
=============

The power of glitches is not counted, as in the sign-off command. The
typical workload ran one seed at TT only. The 109 fan-out hold cells were
not timed. The global route stage's layout exists only in the place and
route tool's database, which OpenROAD cannot read, so its hold cells are
counted from the routed layout.
