=========================
Almansa-TTU design review
=========================

1 Scope
=======

The plan of Almansa-TTU was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported only faults that they could
show, each with its failing case. Rows R1 to R15 come from the review of the
first plan, in which R9 repeats R1. Rows S1 to S6 come from the review of the
revised plan. Rows R16 to R19 come from the review of the memory test logic
of release 1.4, made once by a reviewer given the requirements, the plan and
the built design, who found these four faults and no change to the function
with ``test_mode`` at 0. Rows R20 to R24 come from the review of the spare
cell plan of release 1.5, made once by a reviewer given the requirements, the
plan and release 1.4's built design with the flow scripts and own checks of
the spares. The reviewer found these five faults and none against the
utilization or the base layout's timing, skew, SLVT share and IR drop,
because the spares are LVT, on no timed path and never switch. Rows R25 to
R29 come from the review of the metal-only ECO of release 1.6 (section 15),
made once by a reviewer given the requirements, the plan and release 1.5's
built design, who found these five faults. The plan was fixed after each
review, and the specification and the Interface document state the
result.

2 Findings
==========

Each finding is listed below with its severity, the fix or the reason for
none, and the test or run that covers it. Test names are testbench runs
(``+test=NAME``), run numbers are those of the run records in runs/, and
section numbers refer to the specification unless the Interface document is
named.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Key K at subtable 0, bucket 3A, way 2 moves to way 0. The row is read
       once, written with K in way 0, then written again from the old read
       with way 2 cleared, so K is lost while its counters stay raised. A
       move to the same slot cleared the rule outright.
     - critical
     - The second write within one row is built from the first write's
       result. A move to the same slot writes the action only (section 5.2).
     - ``+test=commands``, the ordering model
   * - R2
     - A bucket is cleared at edge T and its counters fall at T+1. A later
       lookup fails the filter, the bucket is not enabled, and its stale
       output still holds the deleted key, which matches.
     - major
     - Each type's pass bit is registered at E3 and gates that type's
       compares (section 3.2).
     - ``+test=ordering``
   * - R3
     - One pending insert is under the count threshold, and the parser fills
       lane 0 in every cycle. Lane 1 applies the rule and lane 0 never does.
     - major
     - The bubble request also rises when the oldest command has waited
       more than 32 cycles, and every command completes within a stated
       bound (Interface, section 5).
     - ``+test=ordering``, ``+test=traffic``, the progress model
   * - R4
     - Untagged headers between the two 32-bit writes of the 39-bit default
       action take the new low bits with the old high bits.
     - major
     - The low word goes to a shadow register, and the high word's write
       loads all 39 bits at once (Interface, section 6.5).
     - ``+test=default``
   * - R5
     - With one counter, one bucket and one action slot, the ordering model
       could not express a relocation, and its completion check failed
       under a lookup in every cycle.
     - major
     - The ordering model has both lanes' executors, one counter shared by
       two keys and one bucket in each subtable with two ways. The progress
       model has a parser that grants a bubble within its bound
       (section 5.6).
     - the ordering model, the progress model
   * - R6
     - Lane 1 has read a row for an insert when the BIST zeroes every macro,
       and then writes the old row back. A header at E3 reads a bucket
       during BIST writes and leaves with a wrong action.
     - critical
     - The BIST raises both bubble requests, drops new headers and waits for
       drained pipelines and an empty queue before it takes the macros
       (section 6).
     - ``+test=bist``
   * - R7
     - The parser ignores the bubble request, the queue fills, and the next
       command write holds ``s_axi_awready`` low for good, which also blocks
       a BIST start.
     - major
     - A write to a full queue completes at once with SLVERR and sets a
       sticky overflow bit (Interface, section 7.3).
     - ``+test=regs``
   * - R8
     - The kit's only flip-flop with a reset has no scan input. A core reset
       that stopped ACLK left the register port's synchronizer without
       edges, and a divider with no reset stayed unknown in four-state
       simulation.
     - major
     - Every reset is synchronous through synchronizers on ``clk``, ACLK runs
       through a core reset, the divider is held by the AXI reset, and every
       clock gate opens during reset (section 8).
     - four-state reset simulation, ``+test=reset_core``,
       ``+test=reset_axi``, ``+test=reset_both``, scan shift simulation of
       every chain on the final netlist
   * - R9
     - A relocation to the same slot deleted the rule. This is R1, found
       independently.
     - major
     - As R1.
     - ``+test=commands``, the ordering model
   * - R10
     - A repeated delete of an absent key cleared another key's slot and
       decremented a counter shared with a live key to 0, so the live key
       failed the filter. A counter at 0 wrapped to 15. An insert into an
       occupied way replaced a live rule.
     - major
     - Each command is checked against the row it read, writes nothing on a
       mismatch and sets a sticky error bit. A counter at 0 is never
       decremented (Interface, section 7.2).
     - ``+test=commands``, the ordering model
   * - R11
     - The 9 um pair channels are rows under 14 um beside a macro, which get
       no tap from the stock tap step, so every cell in them is beyond the
       30 um tap distance.
     - critical
     - The floorplan script places a tap in every channel row, and the
       floorplan check counts them (section 9.5).
     - floorplan check, early sign-off run on the placed design
   * - R12
     - Hold buffers of about 110 ps at the SRAM pins after the select, 30 to
       60 ps of SRAM clock lag and a 150 um wire took E4 to 625 to 665 ps. The pass
       decision ran 90 to 125 um to the bucket enables.
     - major
     - Hold delay sits on the executor and BIST legs ahead of the select,
       the table pairs are flipped so their enables face the filter's read
       data, the tree stage moves an SRAM's clock where its inputs have less
       slack than its outputs, and the budgets include skew and wire
       (section 11).
     - the clock tree stage's report of hold cells on the lookup legs,
       runs 08 and 09 (SRAM clock lag found and moved in the tree stage,
       then sign-off setup met in func at SS)
   * - R13
     - Four action banks side by side buried three banks' pins against
       their neighbours, and four pin channels did not fit the outline.
     - major
     - The banks stand in two facing pairs with one channel each and their
       wrappers in the bays (section 9.2).
     - floorplan check
   * - R14
     - The bump arithmetic gave each rail its own 50 um array. One
       alternating 50 um array gives about 15 bumps a rail and twice the
       current a bump.
     - major
     - The grid is designed for one alternating array, which also meets the
       looser reading (section 10.2).
     - sign-off IR check from run 04 on, with the bump sources of
       section 10.2, and the IR maps
   * - R15
     - After an idle stretch the lane gate is closed, and ``prsL_valid``
       arrives 435 ps into the cycle with 40 to 80 ps left to open the gate
       of about 3,600 registers.
     - major
     - The input registers and their valid bit are never gated, and the lane
       gate is enabled from registered stage valid bits (section 3.3).
     - ``+test=ordering``, sign-off setup met in func at SS in run 09
   * - S1
     - The core leaves reset before the register port's request registers
       are cleared, and a stale command push or BIST start reaches the core.
     - major
     - ACLK runs through a core reset, the core reset clears the port's
       request registers on ACLK, and the 16-cycle minimum covers two
       synchronizer stages and at least two ACLK edges (section 8).
     - ``+test=reset_core``
   * - S2
     - A core reset alone stopped ACLK and reset the AXI handshake, so
       transfers already accepted got no response.
     - critical
     - ACLK runs through a core reset, and only ``s_axi_aresetn`` resets the
       AXI handshake. Core register accesses during a core reset end with
       SLVERR (Interface, section 9.1).
     - ``+test=reset_core``
   * - S3
     - The shift mode held ``scan_en`` at 1, so the capture paths between
       the ACLK domain and the core were never timed for hold.
     - major
     - The shift mode fixes only ``test_mode`` at 1 and leaves ``scan_en``
       free, so shift and capture are both timed (section 7.3).
     - sign-off timing in mode shift, from run 04 on
   * - S4
     - A relocation to another slot checked only the old way, and
       overwrote a live rule held in the new way.
     - major
     - The old way must hold the key and the new way must be empty, else
       nothing is written and cmd_error is set (Interface, section 7.2).
     - ``+test=commands``
   * - S5
     - The plan did not say whether a single-tagged header's only tag is the
       S-tag or the C-tag, so every edit of such a header was undefined.
     - major
     - The only tag is the C-tag, and there is no S-tag. The edit table gives
       every operation pair for 0, 1 and 2 tags (Interface, section 4.2).
     - ``+test=edit``
   * - S6
     - A tagged header that misses both tables had no defined action or hit
       flag.
     - major
     - It takes the default action with ``dnL_hit`` at 0, selected at the
       action register from the registered hit bit (section 3.2).
     - ``+test=default``
   * - R16
     - In func at SS the worst endpoint of release 1.3, lane 1's first action
       bank address from its table SRAM, has +13.5 ps. The ``rd_out`` delay
       is flat with load, so the compare gates, the BIST collar and the long
       branch to the executor's row registers cost only wire. Behind one mux
       they all load it, and an SLVT AO22 takes 18 to 21 ps at 0.72 fF and
       28 to 30 ps at 2.9 fF. The cells on these legs are already SLVT, and
       useful skew cannot help, since the E3 paths end and the E4 paths
       start at the same table macro clock pins, and skew stands at 50.1 of
       60 ps.
     - critical
     - A kit-cell mux per branch and bit, so that a lookup mux drives only
       its logic and the collar, each branch budgeted from the kit's SS
       Liberty, and the collar's compare split into registered groups. A
       lookup branch keeps its mux only where a trial placement shows E3 and
       E4 at 0 ps or better at SS (section 7.5.7). The table subtables'
       lookup branches failed E4 in three forms and stay direct (section
       7.5.8).
     - the budget table (section 7.5.7), the trial layouts of runs 35 to 38,
       and sign-off setup at SS of runs 38 and 40
   * - R17
     - The observe XOR trees had no ``test_mode`` input, so func and the
       layout timed the action address tap into a leaf register about 75 ps
       after the address settles, through four XOR levels of 20 to 25 ps. The
       miss of 10 to 30 ps would have been repaired by upsizing the worst net
       in the design.
     - major
     - Each observe register's input is ANDed with ``test_mode``, so case
       analysis removes the path in func (section 7.5.3).
     - sign-off timing in func, in which none of the 80 observe registers'
       inputs is a timed endpoint, run 38
   * - R18
     - One net, ``access``, drives both ``ce_in`` and the clock gate's
       enable. An XOR of the two taps is 0 and synthesis removes it, which
       leaves the ``access`` logic and the gate's enable pin unobserved in
       all 20 wrappers, some 300 to 450 faults.
     - major
     - ``access`` is tapped once, into ``observe[2]`` (section 7.5.3).
     - the faults on ``access`` classed detected in the coverage report
       (stuck-at scan tests document)
   * - R19
     - The plan counted every bypass fault toward the aim of 98%. A bypass
       bit adds about 8 collapsed faults, about 17,600 for 2,204 bits. Three
       a bit are blocked by ``test_mode`` and reach only the BIST (6,612),
       and the select pin stuck at the memory value (2,204) shows only
       unknown read data in a capture. Counted as undetected, these alone
       hold the test coverage near 95.7%.
     - major
     - A BIST class, counted as detected only where a fault injection into
       the BIST run on the netlist catches a drawn sample of it, with the
       coverage given with and without it. The select faults are aimed at by
       patterns that write a word, read it and bypass another value. The
       arithmetic is reworked for the 3,228 muxes built (section 7.5.6).
     - the coverage report by class, and the BIST injection run
       (``make patterns-check``), run 39
   * - R20
     - The scan stitch takes every instance whose master is a scan
       flip-flop, in both passes, so the scan flip-flop of every spare
       cluster would join a chain. Its clock is tied, so it has no arrival,
       which the second pass reads without a check, and a chain that holds
       one does not shift.
     - critical
     - Every spare instance name starts with one fixed prefix, which both
       stitch passes leave out, printing how many (section 14.5).
     - the 104 spare scan flip-flops left out by both stitch passes of run
       41, whose 16 chains keep release 1.4's lengths (section 7.4), and the
       scan shift simulation on the final netlist in run 43
   * - R21
     - The scan shift simulation fails on a flip-flop on no chain, the
       pattern generator stops on a flip-flop without a clock and on a scan
       flip-flop on no chain, and the generator had no class for unused
       cells. Counted as undetected, the 5,616 collapsed faults of the 104
       clusters built take the test coverage with the bist class from 98.12%
       to 95.68%, under the bound of 98% (section 14.6).
     - major
     - The generator classes every fault of a spare as unused, outside the
       denominators of the test and fault coverage, and the coverage report
       lists the class. The scan shift simulation takes the spares as off
       the chains, with their clocks and scan enables tied (sections 14.5
       and 14.6).
     - ``make patterns`` and ``make patterns-check`` on run 41's netlist in
       run 42, with the unused class in the coverage report, the bound of
       ``make signoff`` in run 43, the cases ``atpg_spares``,
       ``coverage_spares`` and ``injection_spare``, and the cases
       ``unchained``, ``clock_tied`` and ``spare_se_open`` of
       ``scan_broken``
   * - R22
     - The skew check fails on any register clock pin that no clock reaches,
       and the SDC read-back counts the timer's findings of unclocked pins as
       faults. The clock pins of every cluster's flip-flops and clock gate
       are tied low, so both checks would fail on every cluster.
     - major
     - Both scripts, and the clock-pin slew check, leave spare instances out
       and print how many. A flip-flop without the prefix and without a
       clock still fails them.
     - the skew, clock-pin slew and SDC read-back checks in run 43, and the
       cases ``skew_unclocked_flop``, ``slew_unclocked_flop`` and
       ``sdc_unclocked_flop``
   * - R23
     - The flavour stage skips only clock cells and dont_touch cells, and a
       cell on no timed path meets any slack margin, so a spare flip-flop
       without dont_touch would go to RVT. The spare flip-flops lose
       dont_touch while the tree is built, and power recovery in the routed
       repair has the same gap. A flavour is a base layer, which no
       metal-only ECO can change back.
     - major
     - The spare flip-flops and clock gates get dont_touch back as soon as
       the tree stands, and every repair, power recovery and the flavour
       stage leave the prefix out (section 14.5).
     - the comparison of the spares with placement's list after every stage
       of run 41, which fails the stage on any change, and the case
       ``swapped`` of ``spare_reach_far``
   * - R24
     - The plan's grid named west and south edge strips that the built
       floorplan lacks, and left out the two action channels, whose middles
       lie 48.6 um from the nearest bay against a bound of 20 um. A check
       over every standard cell would also fail on the taps and fill in
       those channels.
     - major
     - The grid takes its regions from the region table (section 9.3), with
       a line of clusters in each action channel and one at its middle
       (section 14.3). The reach check measures logic cells only, leaves out
       taps, fill, decaps and macros and prints how many.
     - the reach check on the final layouts of runs 41 and 43, and the cases
       ``far``, ``no_gate`` and ``cut`` of ``spare_reach_far``
   * - R25
     - The scan output pins lie on the south edge below the double-type
       action pair, where lane 1's cycle 4 ends at +1.5 ps at SS in run 41,
       and a new wire beside one of its nets adds about 1 fF, or 1 to 3 ps
       through its driver. The incremental router also moves neighbouring
       nets and clock trunks, so a plan that routes only the touched nets
       again would still move base wires.
     - critical
     - Every other base wire is held as special wiring, and only the nets
       of the edit table are routed and spliced into the patched DEF. The
       spares are chosen by their distance from the cycle 3 and 4 cones as
       well as from the chain tails, and each AND stands between the chain
       tail and the kept port buffer (sections 15.4 and 15.6).
     - ``nets_rerouted`` equal to the table's 60 nets and every other net
       unchanged in run 45's comparison with the base, cycles 3 and 4 and
       every other path class beside run 41's in run 45's record, and the
       base-layer comparison in run 47 with its case ``gds_base_changed``
   * - R26
     - A read decodes ``s_axi_araddr`` without a register, and the write
       address register holds the last write's address. A revision decoded
       from it makes a write to 0x020 and then a read of 0x000 return
       revision 8'h01, and a write to 0x000 and then a read of STATUS flip
       STATUS bits 9 and 8. Gates at the read data register's input without
       the handshake term would change a held response. The edited path is
       of the register inputs class, with 47.9 ps at SS in run 41.
     - major
     - The edit changes the read value ahead of the load and reset
       multiplexer, from the netlist's own ID select. Bit 9's AO22 stands
       5 um from the read data flip-flops, and bit 8 takes only a constant
       (section 15.3).
     - the three cases of ``R26`` in ``+test=regs`` on the ECO's netlist,
       and the register inputs class in run 45's record
   * - R27
     - The pattern generator stops on a spare that drives logic or a port.
       The scan shift simulation follows chains only through buffers and
       inverters, so the 16 gated scan outputs break both chain tracers.
       The SDC read-back leaves out findings on spare pins, which would
       hide an unconstrained ECO gate.
     - major
     - The edit table is the list of spares in use. The generator, the scan
       shift simulation, the pattern proof and the SDC read-back treat those
       spares as logic, and the tracers pass a gate whose other inputs the
       shift values hold at their non-controlling value (section 15.5).
     - each tool on the ECO's netlist in runs 45 and 46, and the cases
       ``atpg_eco_netlist``, ``atpg_eco_table``, ``gate_closed`` of
       ``scan_broken`` and ``sdc_eco_gate``
   * - R28
     - The reach check counts every spare of a function, those already in
       use included. Once the lowest cluster's AND2 in the south bay is
       used, a cell at the bay's south-west corner lies about 30 um from
       the next AND2, and the check would still pass.
     - major
     - The reach check leaves out the spares of the edit table and runs on
       the ECO's layout, and the edits take AO22 cells before AND2 cells
       (section 15.4).
     - the reach check on the ECO's layout in run 45, and the case
       ``spare_reach_used``
   * - R29
     - CI takes 55 minutes already. An ECO level checked in CI as the base
       is would add a synthesis, an incremental route of the whole block,
       its own bench, mutants, equivalence and early run, and the pattern
       proof again, 25 to 60 minutes in all.
     - major
     - The ECO starts from the base's routed database and routes only its
       own nets. CI adds the ECO stage, its lock, design and bench checks,
       its early run, equivalence, scan shift, reach and base-layer checks
       and its bad-input cases, about ten minutes. The ECO's full sign-off
       and pattern proof run in ``make signoff`` (section 15.8). CI took 73
       min 30 s alone with the ECO's steps at 807 s, so three steps moved
       to ``make signoff`` alone: the traffic test's power (312 s), the
       proof of every pattern with its injections (158 s, CI keeps the
       bounded proof) and the GDS base-layer comparison (278 s, CI keeps
       its case). The pattern generation (1,059 s) runs beside the own
       checks and the ECO, and the repeats inside ``make measure`` (23 s)
       were dropped.
     - ``.ci/run`` whole from a clean clone in run 47 (78 min 30 s, the
       cores shared), and alone in run 48: 73 min 30 s before the move and
       42 min 17 s after it, the ECO's steps 550 s
