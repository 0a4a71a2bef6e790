=========================
Almansa-TTU release notes
=========================

Almansa-TTU, the VLAN tag translation unit, is released as commits of this
repository. A release is built and signed off once from a clean clone of its
commit, with an empty build folder and an empty home folder, by ``make
signoff SIGNOFF_FLAGS=--release``, and a later commit adds the record of that
run. Each release stays buildable from its commit. Releases 1.0 to 1.5 have
the one level ``ttu``. Releases 1.6 and 1.7 add a metal-only ECO on release
1.5's layout as the second level, ``ttu_eco``. Release 1.8 is a new base
layout and has the one level ``ttu`` again. The run records are in runs/, and
the run table lists every run.

The releases are listed below with their commits, their release runs and the
runs that made their layouts and stuck-at patterns.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 22 22

   * - Release
     - Commit
     - Release run
     - Layout
     - Patterns
   * - 1.0
     - 268e9c8
     - 12
     - run 10
     - none
   * - 1.1
     - 01223a3
     - 19
     - run 18
     - none
   * - 1.2
     - db8d7a6
     - 26
     - run 25
     - none
   * - 1.3
     - 7b0c092
     - 34
     - run 33
     - run 33
   * - 1.4
     - 04c1f04
     - 40
     - run 38
     - run 39
   * - 1.5
     - 283db7e
     - 43
     - run 41
     - run 42
   * - 1.6
     - 9d02f85
     - 47
     - runs 41 and 45
     - runs 42 and 46
   * - 1.7
     - 867d5cf
     - 49
     - runs 41 and 45
     - runs 42 and 49
   * - 1.8
     - 21c1389
     - 53
     - run 50
     - run 51

1 Release 1.0
=============

Release 1.0 is commit 268e9c8. Its release run, run 12, gave SIGNOFF PASS
with the release bars and every own check passing, in 26 minutes 46 seconds.
The layout is that of run 10 (commit d7b0864), cell for cell and place for
place, and the record check compared 20 figures with those run 10 wrote.

It is the first release of the whole design at full size. It holds the RTL
of two lanes and 20 SRAMs with its specification, Interface document, design
review, reference model and Murphi models, the testbench, and constraints by
mode with a written reason for each exception. The flow runs from synthesis
to GDS, with scan chains stitched by clock leaf, the clock tree and routing,
and writes the hand-off views and IR maps. The RTL was frozen at commit
55faf3d.

The figures that moved from the first full sign-off run (run 05) to the
release layout (run 10) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 05
     - Release 1.0 (run 10)
   * - worst setup, func SS (ps)
     - -35.4
     - +0.3
   * - worst hold, func FF (ps)
     - -3.0
     - +8.3
   * - worst hold, shift FF (ps)
     - -3.2
     - +5.8
   * - standard cells
     - 49,275
     - 48,637
   * - hold cells
     - 6,708
     - 4,221
   * - SLVT share
     - 24.5%
     - 8.5%
   * - skew func, SS and FF (ps)
     - 49.4, 43.1
     - 37.1, 29.4
   * - static drop, VDD and VSS
     - 1.75%, 1.68%
     - 1.66%, 1.43%

``.ci/run`` passed its 12 steps in 17 minutes 23 seconds on a clean clone of
commit a6a3174, which follows the release. No run record holds that time.

The weaknesses known at release 1.0 are listed below.

- The parser inputs meet setup at SS by 0.3 ps. Their registers are clocked
  26 ps before the mean at SS and 11 ps after it at FF, so the hold padding
  that FF needs takes the margin at SS (runs 10 and 11).
- The flow's repair stages read both corners in one session and pad these
  inputs for hold beyond what sign-off needs (run 11).
- Six regions of static drop, at large clock buffers at the row ends beside
  the SRAMs, stand 2 to 4 mV above the bins around them. The worst rail is at
  69% of the limit, and the grid was not changed (run 12).
- The handed-off SDCs were not read back (run 12).
- The ACLK divider register is on no scan chain (the specification,
  section 7.4).
- Power, IR and every path through an SRAM rest on the SRAMs' typical-only
  views and the specification's SRAM read powers, so they are estimates.

2 Release 1.1
=============

Release 1.1 is commit 01223a3. Its release run, run 19, gave SIGNOFF PASS in
33 minutes 28 seconds on the layout of run 18 (commit 95ff3d4). A first try
on commit 978c13e also asked for ``--record``, which the sign-off command
refuses in a release run. The figures were then recorded on that clone's
layout, and commit 01223a3 adds them and nothing else.

The changes are listed below.

1. Grid straps at the row ends beside the SRAMs, with large clock buffers
   kept off them, clear the six regions of static drop of release 1.0
   (run 13).
2. The flow extracts its routed layouts as sign-off does (runs 14 and 15).
3. The parser inputs' hold padding is trimmed after hold repair, which moves
   their setup from +0.3 to +11.7 ps (runs 15 and 16).
4. The scan output buffers are held through the repair stage's setup and
   hold repairs (run 18).
5. ``make views`` reads the handed-off SDCs back against the netlist, and
   every object that they name is matched (run 19).

The figures that moved are listed below, from run 19's comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 10)
     - Release 1.1 (run 18)
   * - static drop, VDD
     - 11.60 mV, 1.66%
     - 8.48 mV, 1.21%
   * - static drop, VSS
     - 10.04 mV, 1.43%
     - 8.07 mV, 1.15%
   * - worst rise of a 1.0 region above its neighbours (mV)
     - 3.69
     - 0.69
   * - worst setup, func SS (ps)
     - +0.3
     - +11.7
   * - parser ends under 5 and 10 ps, func SS
     - 155, 409
     - 0, 0
   * - worst setup, shift SS (ps)
     - +210
     - +223.8
   * - worst hold, func and shift FF (ps)
     - +8.3, +5.8
     - +6.6, +6.6
   * - skew func, SS and FF (ps)
     - 37.1, 29.4
     - 46.1, 35.0
   * - SLVT share
     - 8.5%
     - 7.1%
   * - hold cells
     - 4,221
     - 4,365
   * - release run
     - 26 min 46 s (run 12)
     - 33 min 28 s (run 19)

``.ci/run`` passed its 13 steps in 18 minutes 53 seconds on a clean clone of
commit cc6a211, which follows the release. No run record holds that time.

The weaknesses known at release 1.1 are listed below.

- The timer removes no clock reconvergence pessimism between an input
  delay's reference pin and the parser input registers. Removed, it would
  give 13.9 ps at SS (run 15). No setting changes it.
- The flow's timer counts the output budgets from another reference register
  than sign-off, and reads the scan outputs worse (runs 15 and 17).
- Skew, hold cells and hold in func moved the wrong way, each for the cause
  given in run 19, section 3.
- The next worst regions of static drop are the large clock gate root
  buffers at the channel mouths on the north and south edges (run 19).
- The DRC deck ran on 150 of the die's 750 windows, as the sign-off command
  draws them (run 19).
- The ACLK divider register is on no scan chain, and the SRAM figures are
  estimates, as in release 1.0.

3 Release 1.2
=============

Release 1.2 is commit db8d7a6. Its release run, run 26, gave SIGNOFF PASS in
41 minutes 17 seconds, with a final DEF equal to that of run 25 (commit
c32d5b6). Commit db8d7a6 adds run 25's recorded figures and nothing else.
The own checks now include the typical-workload power.

The RTL, outline, pins, macro placement and grid are those of release 1.1.
Run 20 broke the power of release 1.1 down by cell group at the virus and a
typical workload, and its hold cells by cause, and the aims of the release
were a quarter fewer hold cells and a third less leakage. The flow changed
in the four places listed below.

1. The flavour stage takes LVT cells to RVT on the routed layout where 20 ps
   of setup slack stays (run 21).
2. Hold repair may use the kit's LVT delay cells, pads only the ends that
   miss and leaves the parser inputs to the routed repair (runs 22 and 24).
3. The buffer above the window registers' clock leaves hangs one level
   higher in the tree (run 23).
4. The routed repair keeps 12 ps of setup margin, pads hold to 7 ps and
   repairs slew after its hold repair (runs 24 and 25).

Hold cells fell by 47.9% and the standard cells' leakage at SS by 42.9%. The
figures that moved are listed below, from run 26's comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 19)
     - Release 1.2 (run 25)
   * - standard-cell leakage, SS 100 C (uW)
     - 796.0
     - 454.6
   * - standard-cell leakage, TT (uW)
     - 97.4
     - 59.8
   * - RVT, LVT and SLVT share
     - 0, 92.9, 7.1%
     - 64.4, 28.5, 7.1%
   * - hold cells
     - 4,365, 363.0 um2
     - 2,272, 200.0 um2
   * - cell area (um2)
     - 6,472.0
     - 6,258.3
   * - power at the virus workload, TT (mW)
     - 238.77
     - 237.13
   * - power of the traffic test with the SRAM estimate (mW)
     - 204.22
     - 202.70
   * - worst setup, func SS (ps)
     - +11.7
     - +14.0
   * - worst setup, shift SS (ps)
     - +223.8
     - +140.0
   * - worst hold, func and shift FF (ps)
     - +6.6, +6.6
     - +7.4, +7.3
   * - skew, SS and FF (ps)
     - 46.1, 35.0
     - 52.7, 33.5
   * - static drop, VSS (mV)
     - 8.07
     - 8.29
   * - release run
     - 33 min 28 s (run 19)
     - 41 min 17 s (run 26)

``.ci/run`` passed its 14 steps in 22 minutes 8 seconds on a clean clone of
commit 25408a5, which follows the release. No run record holds that time.

The weaknesses known at release 1.2 are listed below.

- Skew at SS and the port register skew rose, because the window registers
  now arrive one buffer earlier (run 26, section 5).
- The VSS drop at the clock root buffer of a clock gate at the north channel
  mouth rose to 8.29 mV, and the cause was not traced (run 26).
- The routed repair's downsizing step takes its changes back when the worst
  setup end lies under its margin, so the cell area fell by the hold cells
  alone (run 24).
- 273 hold cells of the class "other" remain, set by the tree stage on
  placement estimates (run 26).
- The input delay pessimism of release 1.1, the output budgets' reference
  register, the ACLK divider off the chains and the SRAM estimates stand as
  in release 1.1.

4 Release 1.3
=============

Release 1.3 is commit 7b0c092. Its release run, run 34, cloned that commit
and gave SIGNOFF PASS with every own check passing, the proof of the stuck-at
patterns included, in 50 minutes 54 seconds. The final DEF and the pattern
file equal those of run 33 (commit 9fe210a). Commit 24e1b10, which follows
the release, adds run 34's record, and the CI time of release 1.3 was taken
on a clean clone of it.

The changes are listed below.

1. The register port's reset changes only at ``clk`` edges on which ACLK
   falls, so its outcome no longer depends on the order of the two clocks at
   a shared edge (run 27). The layout was rebuilt from synthesis for it
   (run 28).
2. On the rebuilt tree the ACLK divider hung three levels down. The routed
   repair stage now clocks it from the root buffer, as the specification
   places it, and ACLK's mean arrival equals ``clk``'s at SS (runs 32 and
   33).
3. The project's own stuck-at pattern generator writes the pattern file in
   the format of the stuck-at scan tests document, and a gate-level proof
   runs every pattern through the 16 chains with 500 detected and 50
   chain-test faults injected (runs 29 to 31 and 33).
4. The testbench gained directed cases for the rows of the Interface
   document's sections 9 and 10 that no run exercised, timed checks of the
   register port's reset edges and the crossing order run (run 27).

The figures that moved are listed below, from run 33's comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 25)
     - Release 1.3 (run 33)
   * - standard cells
     - 45,764
     - 46,428
   * - hold cells
     - 2,272
     - 1,906
   * - worst setup, func SS (ps)
     - +13.98
     - +13.48
   * - worst hold, shift FF (ps)
     - +7.25
     - +8.32
   * - ACLK mean arrival, SS (ps)
     - 311.0
     - 300.9, equal to ``clk``'s
   * - skew, SS and FF (ps)
     - 52.7, 33.5
     - 50.1, 41.9
   * - standard-cell leakage, SS (uW)
     - 454.6
     - 474.2
   * - static drop, VDD and VSS (mV)
     - 8.48, 8.29
     - 7.91, 7.80
   * - stuck-at test coverage
     - none
     - 80.75%, 1,408 patterns
   * - release run
     - 41 min 17 s (run 26)
     - 50 min 54 s (run 34)

``.ci/run`` passed its 20 steps in 39 minutes 45 seconds on a clean clone of
commit 24e1b10. No run record holds that time.

The weaknesses known at release 1.3 are listed below.

- The stuck-at test coverage is 80.75% against the aim of 98%. The 35,564
  collapsed faults behind the SRAMs hold it back (run 33), and the stuck-at
  scan tests document sizes an SRAM bypass and observation points that
  would reach the aim.
- 405 collapsed faults are aborted and count as undetected (run 33).
- The patterns were proved only with every SRAM word set to 0 before them,
  on the SRAMs' behavioural models in zero-delay simulation (run 34).
- The routed repair's downsizing step kept its changes once the divider
  moved ahead of it, and their reroute left 59 router violations (run 32).
  ``make final`` did not stop on router violations.
- Skew at FF rose to 41.9 ps between a table SRAM's clock pin and a lane 1
  register, and the rebuilt tree was not inspected further (run 33).
- The input delay pessimism, the output budgets' reference register, the
  ACLK divider off the chains (9 collapsed faults) and the SRAM estimates
  stand as before.

5 Release 1.4
=============

Release 1.4 is commit 04c1f04. Its release run, run 40, gave SIGNOFF PASS
with all 13 own checks passing, the pattern proof, the BIST injection and
the test-logic mutants included, in 56 minutes. The final DEF equals that of
run 38 and the pattern file that of run 39.

Release 1.4 adds memory test logic to the SRAM wrappers, specified before
the RTL with its fault accounting and the timing budget of each read branch
(the specification, section 7.5, and the design review, rows R16 to R19). The
changes are listed below.

1. Every read branch has a kit-cell bypass mux selected in scan, but the
   table subtables' lookup branches, which missed cycle 4 in three forms and
   stay direct (runs 35 to 37). Each wrapper has a bypass register, four
   observe registers on the macro's inputs and a BIST collar that compares
   the mux outputs in registered groups.
2. The layout was rebuilt on release 1.3's outline (run 38), with fixes in
   the flow for what the rebuild met: the floorplan keeps the frozen outline,
   the tree stage holds SRAM clock moves inside the skew window, the chains
   end on flip-flops clocked near the mean, the routed repair takes surplus
   hold padding off failing paths, buffers the bypass select nets and delays
   clock leaves far ahead of the mean, the flavour stage holds register and
   SRAM paths at 5 ps, and the final timing runs in sign-off's timer.
3. The pattern generator classes redundant, blocked and bist faults and aims
   at the select faults. The proof runs with SRAM words unknown and injects
   test-logic faults, a sample of the bist class into the BIST run, and
   mutants of the test logic (run 39).
4. ``make final`` stops on router violations, and the crossing-order check
   has its bad-input case.

The figures that moved are listed below, from runs 38 and 39.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run 33)
     - Release 1.4 (runs 38 and 39)
   * - synthesized cells
     - 33,410
     - 41,024
   * - standard cells
     - 46,428
     - 49,579
   * - cell area (um2)
     - 6,316.8
     - 6,948.7
   * - utilization of the outline, scan netlist
     - 62.0%
     - 63.3%
   * - worst setup, func SS (ps)
     - +13.5
     - +3.0, at ``scan_out[9]``
   * - worst hold (ps)
     - +8.3, shift FF
     - +6.4, func FF
   * - skew, SS and FF (ps)
     - 50.1, 41.9
     - 44.2, 42.0
   * - SLVT share
     - 6.8%
     - 3.0%
   * - stuck-at test coverage
     - 80.75%
     - 97.60%, 98.06% with the bist class
   * - patterns, tester time
     - 1,408, 3.46 ms
     - 4,687, 11.87 ms
   * - release run
     - 50 min 54 s (run 34)
     - 56 min 0 s (run 40)

``.ci/run`` was not run whole for release 1.4. Its steps passed one by one on
the build of run 38.

The weaknesses known at release 1.4 are listed below.

- The stuck-at aim of 98% is met only with the bist class counted as
  detected. Without it the test coverage is 97.60%, with 4,176 collapsed
  faults in the sram class (run 39).
- Setup at SS is +3.0 ps on a scan output. The layout tool's timer reads the
  port budgets from a reference register 42 ps earlier than sign-off's, so
  its repairs judge the port paths wrongly (run 38).
- One of release 1.0's six regions of static drop, VDD at (107.5, 177.5),
  stands more than 1 mV above the bins around it. No run record of this
  release gives the figure.
- The sign-off mutant check leaves two survivors in the bypass legs, which no
  functional run can reach (28 of 30 caught). The pattern proof injects both
  (run 38).
- The patterns rest on the SRAMs' behavioural models and zero-delay
  simulation, and the pattern set depends on the generator's thread count.
- The input delay pessimism, the ACLK divider off the chains and the SRAM
  estimates stand as before.

6 Release 1.5
=============

Release 1.5 is commit 283db7e. Its release run, run 43, gave SIGNOFF PASS
with all 14 own checks passing, the spare reach check among them, in 59
minutes 38 seconds. The final DEF equals that of run 41, built with the flow
of commit aed63b3, and the pattern file that of run 42. The function is that
of release 1.4, and the layout was rebuilt from synthesis on release 1.4's
outline, pins, macro places and grid.

The changes are listed below.

1. The base layout carries 104 clusters of 17 LVT spare cells on a grid over
   the regions of the floorplan, so that a fault found after the base masks
   are made can be fixed in metal alone (the specification, section 14, and
   the design review, rows R20 to R24). They are placed after global
   placement at free sites, locked and dont_touch, and compared with their
   placement after every stage (run 41).
2. The stages and the own checks leave the spares out and print how many,
   and each check still fails on an unclocked or unchained flip-flop without
   the prefix. The reach check holds every logic cell within 20 um of a
   spare of each function.
3. The pattern generator classes the spares' faults as unused, outside the
   coverage's denominators (run 42).
4. The layout tool's timer read an output delay's reference register at the
   early arrival for setup and the late one for hold, where sign-off reads
   the opposite. The flow's constraints now convert each core-clock output
   delay, so the repairs read those ports within 0.4 ps of sign-off (the
   specification, section 11.1, and run 41).

The figures that moved are listed below, from runs 41 and 42.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (runs 38 and 39)
     - Release 1.5 (runs 41 and 42)
   * - worst setup, func SS (ps)
     - +3.0, at ``scan_out[9]``
     - +1.5, cycle 4
   * - test outputs, setup SS (ps)
     - +3.0
     - +11.9
   * - worst hold, FF (ps)
     - +6.4
     - +7.9
   * - standard cells
     - 49,579
     - 51,901, of which 1,768 spares
   * - utilization with the spares
     - 64.55%
     - 64.83%
   * - SLVT cells
     - 1,484, 3.0%
     - 2,811, 5.4%
   * - standard-cell leakage, SS 100 C (uW)
     - 345.9
     - 456.1
   * - clock-pin slew, TT (ps)
     - 25.0
     - 47.5
   * - stuck-at test coverage
     - 97.60%, 98.06% with the bist class
     - 97.71%, 98.12% with the bist class
   * - patterns
     - 4,687
     - 4,495
   * - release run
     - 56 min 0 s (run 40)
     - 59 min 38 s (run 43)

The VDD region at (107.5, 177.5) lies 0.06 mV below the bins around it on
this layout, and all six regions of release 1.0 within 0.62 mV (run 41).
``.ci/run`` passed its 37 steps in 55 minutes 20 seconds on a clean clone of
commit 283db7e, with the release run beside it for 30 minutes (run 43).

The weaknesses known at release 1.5 are listed below.

- Setup at SS is +1.5 ps on cycle 4. The tree stage clocked lane 1's
  double-type table subtables 30 ps later for their inputs, which costs
  their read data into the action bank, and the cycle's cells are SLVT
  already (run 41, section 4).
- The layout tool's timer reads the register port's paths 8.6 to 27.4 ps
  worse than sign-off. Both causes lie in the tool and err on the safe side,
  and the final timing stays in sign-off's timer (run 41, section 3).
- The grid holds 104 clusters, against the plan's first estimate of 40 to 60,
  because the narrow channels and strips use little of each cluster's reach
  (the specification, section 14.3). The metal-only ECO that would use them
  was not built.
- The standard cells' leakage at SS rose from 345.9 to 456.1 uW. The spares
  take 26 uW, and the cause of the larger SLVT count was not traced (run 41,
  section 5).
- The stuck-at aim of 98% is met only with the bist class, with 4,066
  collapsed faults in the sram class (run 42).
- The mutant survivors, the patterns' SRAM models, the input delay
  pessimism, the ACLK divider off the chains and the SRAM estimates stand
  as in release 1.4.

7 Release 1.6
=============

Release 1.6 is commit 9d02f85. Its release run, run 47, built both levels
and gave SIGNOFF PASS at ``ttu`` (record 20 of 20) and at ``ttu_eco`` (frozen
6 of 6, record 20 of 20), with all 15 own checks of the base and 13 of the
ECO passing, in 2 hours 8 minutes 45 seconds. The base's final DEF equals
run 41's, the ECO's netlist run 45's, and the pattern files those of runs 42
and 46.

Release 1.6 is a metal-only ECO on release 1.5's routed base, specified
before it was built (the specification, section 15, and the design review,
rows R25 to R29). It changes two functions with 22 spare cells and the metal
and via layers alone. The scan outputs are 0 whenever ``test_mode`` is 0,
so they no longer switch into the parent's wiring in functional operation,
and ID bits [15:8] hold the revision, 8'h02. The base is unchanged and signs
off as level ``ttu`` as before. The changes are listed below.

1. The RTL and testbench changes are patches in eco/ that make applies to a
   copy, and the patched RTL is synthesized once as the equivalence
   reference.
2. The edit table's revision rows were derived from the base netlist's own
   ID select, and its scan gate rows chosen by script for least wire, with
   the reach bound kept and clear of the cycle 3 and 4 cones (run 45).
3. ``make eco`` routes only the table's 60 nets, in a session in which every
   base net is held as special wiring, and splices their wiring into the
   patched DEF. A comparison fails on any other change, and the GDS
   comparison on any change below M1.
4. The pattern generator, both chain tracers, the SDC read-back and the reach
   check read the edit table (run 46).
5. CI adds the ECO's flow, gate, function checks, early sign-off,
   equivalence, scan shift, reach and base-layer comparison.
6. Run 44 traced release 1.5's SLVT and leakage rise to the routed repair's
   downsizing and to repair running to its margin.

The figures that moved from the base to the ECO are listed below, from runs
45 and 46, with the run times of runs 43 and 47.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (runs 41 and 42)
     - Release 1.6, ``ttu_eco`` (runs 45 and 46)
   * - worst setup, func SS (ps)
     - +1.532
     - +1.548
   * - worst hold (ps)
     - +7.928
     - +7.805
   * - test outputs, setup func SS (ps)
     - +11.9
     - no path, held at 0
   * - test outputs, setup shift SS (ps)
     - +4,344.5
     - +4,182.2
   * - wire of the table's 60 nets (um)
     - 638.0
     - 2,527.7
   * - worst spare reach (um)
     - 18.98, and2
     - 19.93, ao22
   * - synthesized cells
     - 41,024
     - 39,858
   * - stuck-at test coverage
     - 97.71%, 98.12% with the bist class
     - 97.34%, 98.04% with the bist class
   * - patterns
     - 4,495
     - 4,460
   * - release run
     - 59 min 38 s, one level (run 43)
     - 2 h 8 min 45 s, two levels (run 47)
   * - ``.ci/run``, release run beside it
     - 37 steps, 55 min 20 s (run 43)
     - 53 steps, 78 min 30 s (run 47)

The weaknesses known at release 1.6 are listed below.

- Setup at SS is +1.5 ps on cycle 4 at both levels, as in release 1.5.
- The layout tool's timer reads the register port's paths 8.6 to 27.4 ps
  worse than sign-off, as in release 1.5.
- A cluster gives one AO22 under the reach bound, so the ECO's 16 scan gates
  spread over the east of the die and added 1,890 um of wire (run 45). The
  ao22 reach is now 19.93 um, which leaves a later ECO little room for
  another AO22 (the specification, section 15.4).
- The leakage rise of release 1.5 stays in the base. A next base would take
  the downsizing step out (1,834 SLVT cells and 398.3 uW on a copy, not
  signed off), and the base stays as it is, since the ECO is built on it
  (run 44).
- The stuck-at aim is met only with the bist class, by 0.04 points on the
  ECO. The ECO's lower figure comes from the generator's search, which
  follows the netlist and the thread count (run 46).
- On the core clock the timer removes no clock reconvergence pessimism
  between an input delay's reference pin and the capturing register. On
  ACLK it removes that of the clock's source path to the divider's buffer,
  but none along the ACLK tree that both registers share past it (run 44,
  section 6).
- At the ECO level the four-state reset simulation, the crossing order and
  the floorplan check are not run, and the coupling of the ECO's new wires
  is judged by the path classes of run 45, not by a noise analysis (run 47).
- ``.ci/run`` takes 78 minutes with the cores shared, and the ECO's share of
  it 17 minutes 35 seconds, against the design review's estimate of about
  ten (row R29). It was not timed alone on idle cores (run 47).
- The mutant survivors, the patterns' SRAM models, the ACLK divider off the
  chains and the SRAM estimates stand as in release 1.5.

8 Release 1.7
=============

Release 1.7 is commit 867d5cf. Its release run, run 49, gave SIGNOFF PASS
at both levels with every own check passing, in 2 hours 0 minutes 11
seconds, and ``make handoff`` then wrote both packages. It changes no design
or layout: the final DEFs and netlists of both levels and the base's pattern
file equal those of runs 41, 42 and 45. The ECO's pattern file differs from
run 46's. Run 49 showed that the pattern generator, given the same netlist,
edit table, seed and thread count, writes either run 46's set or run 49's,
as its multi-frame SAT phase goes. Run 49's set passed the whole proof and
is the one handed over. The other figures of both levels are those of
release 1.6. The changes are listed below.

1. ``make handoff`` writes the hand-off package, one folder a level under
   build/handoff: the GDS, LEF abstract, Liberty models, netlist, SPEF of
   each corner, SDC of each mode, IR maps, pattern file and coverage report,
   the sign-off summary, and a manifest that gives the SHA-256 and size of
   each file, the commit, the tool versions and the sign-off result (the
   integration notes, section 12).
2. These release notes take the release history out of the README, which is
   cut to a short form.
3. CI is brought within an hour (run 48). The traffic test's power, the
   proof of every pattern with its fault injections and the GDS comparison
   of the ECO's base layers run in ``make signoff`` alone, and CI keeps the
   bounded proof and the comparison's bad-input case. The pattern
   generation runs beside the own checks and the ECO, and the function
   checks beside the flow.
4. ``make signoff`` keeps the lines that it prints for each level in
   ``summary.log``, which the hand-off package carries.

The figures that moved are listed below. Both CI times were taken with CI
alone on the machine, in run 48.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.7
   * - ``.ci/run`` alone
     - 73 min 30 s, 53 steps (commit cc14c4c)
     - 42 min 17 s, 60 steps (commit fcdbcf8)
   * - ECO patterns
     - 4,460 (run 46)
     - 4,455 (run 49)
   * - ECO test coverage, with the bist class
     - 97.34%, 98.04% (run 46)
     - 97.36%, 98.06% (run 49)
   * - release run, two levels
     - 2 h 8 min 45 s, CI beside it (run 47)
     - 2 h 0 min 11 s, alone (run 49)

The weaknesses of release 1.6 stay open, except the CI time, which run 48
records before and after the change. One is added: the generator's
multi-frame SAT phase gives one of two ECO pattern sets from the same inputs,
and what makes a problem's outcome depend on the worker that solves it was
not found (run 49).

9 Release 1.8
=============

Release 1.8 is commit 21c1389. Its release run, run 53, gave SIGNOFF PASS
under the release bars with every own check but the floorplan check
passing, in 2 hours 5 minutes 38 seconds, with the final DEF and netlist of run 50. It repairs two faults of the RTL found at the
ports, lays the repaired RTL out as a new base (run 50), and signs it off
again (run 52, SIGNOFF PASS). It is not signed off as a design: the
floorplan check, which holds the 62% utilization again, ends open on the
placed scan netlist's 63.1%, listed in signoff/pending. The changes are
listed below.

1. The register port's five handshake outputs and the default action are
   held at 0 by ``port_quiet`` while a port reset meets a core reset. At
   power-up the ACLK divider could be held from the first ``clk`` edge, and
   the master could then sample ``s_axi_bvalid`` and ``s_axi_rvalid`` at 1
   at the first ACLK edge after the restart. The resets may now be released
   in either order (Interface, section 9.3).
2. A command written after a BIST start stays queued through the drain and
   the run and is applied after it. Before, it was applied in the drain and
   then erased by the March test, and later writes put the run off
   (specification, section 6).
3. The scan output gates and the revision stand in the base: each scan
   output is its chain's tail AND ``test_mode``, and ID bits [15:8] read
   8'h03. The metal-only ECO of releases 1.6 and 1.7 leaves the build and
   CI; its files stay in the tree and run at commit 704c158.
4. The four-state reset check looks at every ``clk`` edge from the first
   after both resets, and a power-up check runs the port from 121 drawn and
   all-ones start states in each release order, with an assertion for the
   new timing exception on ``port_quiet``. Each has bad-input cases.
5. The write-read step of the pattern generator takes 640 select faults, to
   hold the test coverage with the bist class over 98.0% (run 51).
6. The Interface and the specification close nine gaps and two false
   statements at the ports, and the specification gives the current cell
   count and utilization.

The figures that moved are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.7, base
     - Release 1.8
   * - setup, func, SS
     - +1.5 ps (run 41)
     - +9.4 ps (run 52)
   * - hold, func and shift, FF
     - +8.3 ps, +7.9 ps (run 41)
     - +3.2 ps, +3.6 ps (run 52)
   * - synthesized cells, registers
     - 41,024, 8,068
     - 41,003, 8,077 (run 50)
   * - standard cells, routed utilization
     - 51,901, 64.8% (run 41)
     - 51,498, 65.0% (run 50)
   * - SLVT share
     - 5.4% (run 41)
     - 4.4% (run 50)
   * - test coverage, with the bist class
     - 97.71%, 98.12% (run 42)
     - 97.64%, 98.11% (run 51)
   * - patterns
     - 4,495 (run 42)
     - 4,661 (run 51)
   * - static drop, VDD
     - 1.28% (run 41)
     - 1.33% (run 52)

The weaknesses of release 1.7 stay open but those of the ECO level, which
leaves the build. Two are added: hold at FF is +3.2 ps on the parser inputs,
whose trim is judged before the rerouted nets are extracted (run 50), and
the utilization miss is listed.
