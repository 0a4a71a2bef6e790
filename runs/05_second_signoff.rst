=================================================
Run 05: second whole sign-off run, three failures
=================================================

1 Result
========

The sign-off command ran every check, in the func and shift modes, on the
routed layout of commit 55faf3d. That layout carries the fixes of run 04 and
the scan chain-end ECO of commit 320254a. The run took 13 minutes 37
seconds. Twenty-five checks passed and three failed. Their report lines
follow.

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.035437 ns (at least 0), scan_in[10] to
                      g_lane[0].g_used.u_lane.u_edit.edit_head[0][22]$_DFF_P_/SI;
                      90 of 18060 endpoints miss, by 0.6437 ns in all
                      fail hold/func/FF: -0.00304 ns (at least 0), scan_in[10] to
                      g_lane[0].g_used.u_lane.u_edit.edit_head[0][22]$_DFF_P_/SI;
                      1 of 18058 endpoints miss, by 0.00304 ns in all
                      fail hold/shift/FF: -0.003232 ns (at least 0), scan_in[10] to
                      g_lane[0].g_used.u_lane.u_edit.edit_head[0][22]$_DFF_P_/SI;
                      2 of 25907 endpoints miss, by 0.003355 ns in all
   FAIL  clocks       fail port_skew/shift/SS/clk: 0.27492 ns (at most 0.25),
                      u_clock_reset.aclk_divider$_DFF_P_/CLK at 0.04813, mean 0.3231;
                      1 of 7827 port registers over
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad
                      between: s_axi_awready, s_axi_wready

2 Causes
========

The kit's scan flip-flops carry their SI setup check with no ``when``
condition. The func mode holds ``scan_en`` at 0 but still times every scan
input to its chain's first SI pin at the 666.7 ps period, from the test
pins' input delay of 530 ps. In the worst path, ``scan_in[10]`` arrives at
876.2 ps and passes four hold buffers (104.4 ps) to the SI pin at 980.7 ps,
against 945.2 ps required. The input delay counts from the late clock
arrival at its reference register (344.4 ps), while this flip-flop's clock
arrives early, at 311.9 ps. The two hold misses at FF lie on the same scan
input paths, which leave no window between setup and the hold padding. The
flow's final report gives +1.3 ps as its worst hold at the fast corner, so
the flow again reads hold higher than sign-off does, as in run 03. The SI
setup check is treated in run 06.

The setup misses fall into three groups, listed below. The cycle 3 paths
run from the read data of lane 1's filter double bank B to the clock gate
enables and ``ce_in`` of its table double. Only the scan input paths have a
known cause. The parser input and cycle 3 paths were not analysed.

=====================================  =====  ========  =========
Endpoints                              Count  Worst     Sum
=====================================  =====  ========  =========
Scan inputs to the first SI pin        16     -35.4 ps  -394.4 ps
Parser inputs to the input registers   71     -9.7 ps   -237.6 ps
Cycle 3, lane 1 table double enables   3      -8.1 ps   -11.7 ps
=====================================  =====  ========  =========

The ACLK divider register is clocked at the root of the clock tree, at
48.1 ps against a mean arrival of 323.1 ps at SS, so 275 ps ahead of the
mean. In shift mode ``scan_en`` reaches its SE pin, so the check counts it
as a port register and holds it to 5% of the 5 ns shift period (250 ps). In
func mode ``scan_en`` is held at 0, and the register is not a port register. The
same check passed in run 04, whose figure was not kept. This is treated in
run 06.

The nets of ``s_axi_awready`` and ``s_axi_wready`` feed the register port's
own logic and the output pin, with no buffer of their own before the pin.
This is treated in run 06.

3 Hold cells
============

The routed layout holds 6,708 hold cells among its 49,295 instances (49,275
standard cells and 20 SRAMs), or 13.6%. They are counted below by the pins
that each string of hold cells drives.

======================================  ======
Sink of the string                      Cells
======================================  ======
Scan inputs (SI) only                   2,664
Scan inputs and logic                   209
Flip-flop D pins                        1,523
Logic                                   1,961
SRAM write data                         45
SRAM address                            1
Other                                   305
Total                                   6,708
======================================  ======

4 Before and after
==================

The sign-off figures of run 04 (layout of run 03) and run 05 are compared
below.

===================================  ==================  ==================
Figure                               Run 04              Run 05
===================================  ==================  ==================
Checks passed, failed                23, 6               25, 3
Setup, func at SS                    -45.6 ps            -35.4 ps
Setup endpoints missed, func at SS   39                  90
TNS, func at SS                      -614.9 ps           -643.7 ps
Hold, func at FF                     -4.1 ps             -3.0 ps
Hold, shift at FF                    -6.7 ps             -3.2 ps
Hold, shift at TT                    -1.4 ps             +1.3 ps
Ports meeting logic unbuffered       33                  2
Judged DRC markers (M4.S.2)          924                 0
Port skew, shift at SS               pass                274.9 ps
Power, virus workload                238.8 mW            238.7 mW
Static IR drop, VDD                  1.57% (11.0 mV)     1.75% (12.2 mV)
Wire length                          909,280 um          893,502 um
Standard cells                       49,230              49,275
===================================  ==================  ==================

5 Passed
========

The passing checks and the project's own scripts gave the figures below.

==================================  ======================================
Check                               Result
==================================  ======================================
Testbench, 11 runs on the RTL       pass, 2,016 Gb/s, latency 8 cycles
Coverage                            98.7% of lines, 98.6% of branches
Mutants                             30 of 30, and 20 of 20 in control
Gate-level simulation               22 of 22 runs, synthesized and final
                                    netlists, from four start states
Equivalence, synthesized netlist    702 outputs, 7,847 registers proved
Routing                             0 violations, 0 of 52,420 nets open
LVS by pin tracing                  0 shorts, 0 opens
Power, virus workload at TT         238.7 mW
Static IR drop                      VDD 1.75%, VSS 1.68% (limit 2.4%)
Setup, func at TT and FF            +10.0 ps, +33.3 ps
Setup, shift at SS                  +242.0 ps
Port skew, func at SS, clk          32.6 ps (limit 33.3 ps)
Clock-pin slew at TT                24.9 ps (limit 60 ps)
Core clock skew (own script)        49.4 ps at SS, 43.1 ps at FF
                                    (limit 60 ps)
SLVT share (own script)             24.5%, 12,091 of 49,275 cells
Floorplan check                     pass, 62.8% placed
==================================  ======================================

6 Not checked
=============

The DRC deck ran on 150 of the die's 750 windows, and 154,125 markers in 14
rules that stock blocks also break were not judged. LVS traced metal to the
cell pins without device extraction and did not look inside the SRAMs. The
kit has no antenna rules. Power and IR drop rest on the SRAMs' typical-only
models and on activity without cell delays, so they are estimates.
Equivalence was proved with ``scan_en`` at 0 only and without the scan
outputs, and 21 of 26,639 compare points against the RTL rest on random
simulation. The scan shift simulation and the clock-pin slew script were
last run on this layout before the ECO stage. The parser input and cycle 3
setup misses of section 2 have no diagnosis yet.
