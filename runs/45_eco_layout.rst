==============================================
Run 45: metal-only ECO on release 1.5's layout
==============================================

1 Run
=====

``make eco`` ran in the project's tree on release 1.5's routed base (run 41,
final DEF MD5 495edae5...), with eight threads: the patched sources, the
synthesis of the patched RTL (27 s), the edit of the base's final database
by the table (1 s), the route of the table's nets with every base wire held
(9 s), the splice, the final checks (2 s), the comparison with the base,
extraction (33 s), the timing reports of both corners (95 s and 92 s), the
GDS merge and the views. The whole ECO took about 4 minutes. The table of
the kept layout has 22 spares (specification, section 15.2); the attempts
before it are given in section 5.

``signoff run signoff/ttu_eco.toml --record`` then passed in the project's
tree and wrote the level's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 126 s
   PASS  electrical   13 of 13 items passed, 147 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  frozen       6 of 6 items passed, 182 s
   SIGNOFF PASS ttu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen figures are cells_added, cells_removed, cells_resized and
cells_moved 0, and nets_rerouted 60, the table's count. Setup is +1.548 ps
and hold +7.805 ps, the virus power 239.35 mW and the drop 1.28%, against
run 41's +1.532 ps, +7.928 ps, 239.3 mW and 1.28%.

2 Edits and routing
===================

The comparison with the base (``scripts/eco_compare.py``) found every
component, pin and special net of the base unchanged and every net outside
the table's 60 unchanged. The 22 spares in use stand as listed below, by
the comparison report; places are the cells' origins in um.

.. code-block:: text

   spare_c36_inverter_x2  tie_high  154.656   18.090 FS       output eco_tie_high
   spare_c37_ao22_0       ao22      152.928   46.170 FS       output eco_rdata_value_9
   spare_c51_buffer_x4    buffer    197.748   17.010 FS       output eco_test_mode_0
   spare_c80_buffer_x4    buffer    231.768   24.300 N        output eco_test_mode_1
   spare_c61_buffer_x4    buffer    244.404   43.200 N        output eco_test_mode_2
   spare_c60_buffer_x4    buffer    244.404   17.010 FS       output eco_test_mode_3
   spare_c81_ao22_1       and2      231.282   38.610 FS       output eco_scan_out_0
   spare_c52_ao22_1       and2      197.262   43.740 N        output eco_scan_out_1
   spare_c79_ao22_1       and2      231.282   11.070 FS       output eco_scan_out_2
   spare_c80_ao22_1       and2      231.282   24.840 N        output eco_scan_out_3
   spare_c82_ao22_1       and2      231.282   52.380 N        output eco_scan_out_4
   spare_c62_ao22_1       and2      243.918   69.930 FS       output eco_scan_out_5
   spare_c61_ao22_0       and2      243.648   44.010 FS       output eco_scan_out_6
   spare_c60_ao22_1       and2      243.918   17.550 FS       output eco_scan_out_7
   spare_c62_ao22_0       and2      243.648   70.200 N        output eco_scan_out_8
   spare_c83_ao22_1       and2      231.282   66.150 FS       output eco_scan_out_9
   spare_c94_ao22_1       and2      277.344   90.720 N        output eco_scan_out_10
   spare_c93_ao22_0       and2      277.074   75.330 FS       output eco_scan_out_11
   spare_c92_ao22_1       and2      277.344   59.400 N        output eco_scan_out_12
   spare_c91_ao22_1       and2      277.344   43.740 N        output eco_scan_out_13
   spare_c90_ao22_1       and2      277.344   27.810 FS       output eco_scan_out_14
   spare_c89_ao22_1       and2      277.344   12.150 FS       output eco_scan_out_15

The route session held 53,072 base nets as special wiring, widened 481
shapes of the clock nets by their rule's extra spacing, and routed the 60
nets: global route 0.3 s, detailed route 6.5 s, from 109 violations in the
first pass to 0 in the eighth. The router's count at the session's end
(819) includes the widened held shapes and is not read. The spliced layout's
check gave the lines below.

.. code-block:: text

   components 172693, unchanged 172693
   nets rerouted 60 of 60 in the table, nets in the ECO 53406, in the base 53384
   wire of the rerouted nets 2527.7 um, in the base 638.0 um, added 1889.7 um
   router violations 0
   antenna nets      0
   unrouted nets     0
   LEF abstract equal to the base, build/ttu/views/ttu.lef

The 16 scan gates account for most of the added wire: each cluster gives at
most one AO22 under the reach bound, so the gates spread over the east of
the die, and their tail and output nets run up to about 100 um each way.

3 Timing
========

The worst path of each class at its binding corner, in sign-off's timer one
corner a session (``make path-classes``), is listed below beside run 41's.

.. list-table::
   :header-rows: 1
   :widths: 12 12 28 12 12 12 12

   * - Mode
     - Corner
     - Class
     - Check
     - Run 41 (ps)
     - Run 45 (ps)
     - Change (ps)
   * - func
     - fast
     - cycle 3
     - hold
     - 215.5
     - 215.5
     - +0.0
   * - func
     - fast
     - cycle 4
     - hold
     - 203.5
     - 203.5
     - +0.0
   * - func
     - fast
     - downstream outputs
     - hold
     - 37.4
     - 40.2
     - +2.8
   * - func
     - fast
     - executor rows
     - hold
     - 9.9
     - 9.9
     - +0.0
   * - func
     - fast
     - parser inputs
     - hold
     - 8.3
     - 7.8
     - -0.5
   * - func
     - fast
     - parser outputs
     - hold
     - 68.0
     - 68.4
     - +0.4
   * - func
     - fast
     - register inputs
     - hold
     - 33.6
     - 33.1
     - -0.5
   * - func
     - fast
     - register outputs
     - hold
     - 50.4
     - 50.4
     - +0.0
   * - func
     - fast
     - test inputs
     - hold
     - 17.6
     - 16.9
     - -0.7
   * - func
     - fast
     - test outputs
     - hold
     - 27.4
     - none
     - -
   * - func
     - slow
     - cycle 3
     - setup
     - 12.4
     - 12.4
     - +0.0
   * - func
     - slow
     - cycle 4
     - setup
     - 1.5
     - 1.5
     - +0.0
   * - func
     - slow
     - downstream outputs
     - setup
     - 30.5
     - 30.7
     - +0.2
   * - func
     - slow
     - executor rows
     - setup
     - 19.9
     - 19.9
     - +0.0
   * - func
     - slow
     - parser inputs
     - setup
     - 19.4
     - 18.8
     - -0.6
   * - func
     - slow
     - parser outputs
     - setup
     - 31.6
     - 32.2
     - +0.6
   * - func
     - slow
     - register inputs
     - setup
     - 47.9
     - 47.0
     - -0.9
   * - func
     - slow
     - register outputs
     - setup
     - 386.6
     - 386.7
     - +0.1
   * - func
     - slow
     - test inputs
     - setup
     - none
     - none
     - -
   * - func
     - slow
     - test outputs
     - setup
     - 11.9
     - none
     - -
   * - shift
     - fast
     - cycle 3
     - hold
     - 215.5
     - 215.5
     - +0.0
   * - shift
     - fast
     - cycle 4
     - hold
     - 203.5
     - 203.5
     - +0.0
   * - shift
     - fast
     - downstream outputs
     - hold
     - 37.8
     - 39.8
     - +2.0
   * - shift
     - fast
     - executor rows
     - hold
     - 9.9
     - 9.9
     - +0.0
   * - shift
     - fast
     - parser inputs
     - hold
     - 7.9
     - 8.2
     - +0.3
   * - shift
     - fast
     - parser outputs
     - hold
     - 68.3
     - 68.0
     - -0.3
   * - shift
     - fast
     - register inputs
     - hold
     - 17.5
     - 16.9
     - -0.6
   * - shift
     - fast
     - register outputs
     - hold
     - 53.6
     - 53.6
     - +0.0
   * - shift
     - fast
     - test inputs
     - hold
     - 17.3
     - 17.3
     - +0.0
   * - shift
     - fast
     - test outputs
     - hold
     - 27.8
     - 44.3
     - +16.5
   * - shift
     - slow
     - cycle 3
     - setup
     - 4336.4
     - 4336.4
     - +0.0
   * - shift
     - slow
     - cycle 4
     - setup
     - 3975.3
     - 3975.3
     - +0.0
   * - shift
     - slow
     - downstream outputs
     - setup
     - 2413.1
     - 2412.9
     - -0.2
   * - shift
     - slow
     - executor rows
     - setup
     - 4353.2
     - 4353.2
     - +0.0
   * - shift
     - slow
     - parser inputs
     - setup
     - 1538.4
     - 1538.2
     - -0.2
   * - shift
     - slow
     - parser outputs
     - setup
     - 1549.2
     - 1549.4
     - +0.2
   * - shift
     - slow
     - register inputs
     - setup
     - 2218.5
     - 2218.7
     - +0.2
   * - shift
     - slow
     - register outputs
     - setup
     - 2588.1
     - 2587.2
     - -0.9
   * - shift
     - slow
     - test inputs
     - setup
     - 1699.8
     - 1699.6
     - -0.2
   * - shift
     - slow
     - test outputs
     - setup
     - 4344.5
     - 4182.2
     - -162.3

Every class stays within 1 ps of run 41 but three, each for a cause of the
ECO. The test outputs have no path in func, where the gates hold them at 0
(``test_mode`` is 0 by case analysis). In shift their setup falls by
162.3 ps to 4,182.2 ps at ``scan_out[10]``, whose gate stands 90 um north of
its port, and their hold rises by 16.5 ps on the same longer wires. The
downstream outputs' hold rises by 2.8 ps at ``dn1_length_delta[1]``, the
tail of chain 15, whose net now also runs to its gate. The register inputs
lose 0.9 ps at SS, on the edited bit 9 cone's neighbours; cycles 3 and 4,
the executor rows and the register outputs are unchanged to 0.1 ps.
Sign-off's worst setup path is still cycle 4 at +1.5 ps, and its worst hold
+7.8 ps (run 41: +7.9 ps).

4 Checks
========

The own checks on the ECO's layout gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Run 41
     - Run 45
   * - skew, func and shift
     - 43.4 ps SS, 32.8 ps FF
     - 43.2 ps SS, 32.8 ps FF
   * - clock-pin slew at TT
     - 47.5 ps
     - 47.5 ps
   * - SLVT share
     - 5.4% (2,811 cells)
     - 5.4% (2,811 cells)
   * - scan shift, 16 chains of 504 and 505
     - pass
     - pass, through the 16 gates with ``test_mode`` at 1
   * - SDC read-back
     - pass, 22,974 and 27,814 endpoints
     - pass, the same endpoints, 22 spares in use, 0 items on their pins
   * - spare reach, worst
     - 18.98 um (and2)
     - 19.93 um (ao22, 17 in use), every other function as run 41
   * - static drop, VDD and VSS
     - 8.98 mV and 8.48 mV
     - 8.97 mV and 8.49 mV, the six hot spots of release 1.0 within
       0.62 mV
   * - power, traffic test at TT
     - 206.0 mW with the SRAM estimate
     - 206.0 mW with the SRAM estimate
   * - base layers of the GDS
     - none
     - no change below M1; M1 to M7 and V1 to V6 changed, M5 by
       24.0 um2 of XOR area (209 s)
   * - LEF abstract
     - none
     - equal to run 41's, byte for byte

The base-layer comparison (``make eco-check-base-layers``) printed the lines
below for the changed layers.

.. code-block:: text

   M2 drawing            20/0  metal      752174    752583       2.7020  changed
   M3 drawing            30/0  metal      653402    654033       7.0010  changed
   M5 drawing            50/0  metal      328259    328902      23.9900  changed
   M7 drawing            70/0  metal       53278     53363      19.9715  changed
   PASS: no change below M1, 13 metal and via layers changed

The picture below shows the spares in use (yellow), the other spares (red)
and the ECO's wires (blue), each drawn wider than it is.

.. image:: eco_spares.png
   :width: 480

5 Attempts not kept
===================

Each attempt changed the edit table or the route and ran ``make eco`` again
from the edit stage. The figures are the layout timer's worst setup slack
of the ACLK group at SS, against +20.5 ps in run 41, and of sign-off where
it ran.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - Table or route
     - Result
   * - 45a
     - bit 8 gated by a c37 AO22 at the OR2 that carries the ID term; bit 9
       by a c36 AO22 on the AO221's A pair, fed through a c37 buffer, 28 and
       20 um away
     - -31.0 ps: the buffer took 61 ps and the AO22 73 ps on
       ``u_regs.s_axi_rdata[9]``, whose A pair shares ``_020331_`` with a
       31.8 ps path
   * - 45b
     - bit 8 by a tie-high spare on the ID term's pin; bit 9 by the c37
       AO22 on ``_020647_``; every net of the table routed under the
       double-spacing rule
     - +5.0 ps: rerouted whole, ``_020647_`` loaded its INVx1 driver with
       16.9 fF against 7.3 fF in the base, on ``s_axi_rdata[1]``
   * - 45c
     - the ID select taken at c37 from ``net10873`` through a spare
       inverter, then base nets routed by the default rule
     - +5.7 ps, then +8.2 ps: ``net10873`` at 2.7 fF against 0.8 fF
   * - 45d
     - tie-high from c36, the AO22 of c37 on ``_020647_``, base nets by the
       default rule, every scan gate on ``_010336_``
     - +21.0 ps; sign-off failed electrical only: 12 ``test_mode`` pins
       over the slew limit, worst ``spare_c89_ao22_1/A2`` 0.4251 ns
       against 0.32
   * - 45e
     - three ``test_mode`` buffers, a gate's direct branch up to 40 um
     - electrical failed at ``spare_c90_ao22_1/A2`` 0.3216 ns and at the
       east buffer's input 0.3214 ns
   * - 45f
     - four buffers, chosen by the wire from the net to them counted twice
     - SIGNOFF PASS, setup +1.548 ps, hold +8.14 ps; the final check found
       one place where a new wire stood inside the clock tree's double
       spacing (``clknet_1_0_0__010274_``)

Run 45 adds to 45f only the widening of the held clock wires, which clears
that place.

6 Not checked
=============

The route's coupling onto the cycle 3 and 4 nets is judged by the classes
of section 3, not by a noise analysis. The added wire runs over the east
bays on M5 to M7; no base net was moved, so the base's congestion is not
measured again.
