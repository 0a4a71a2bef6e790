===============================
Almansa-TTU stuck-at scan tests
===============================

The stuck-at test of ``ttu`` is a set of full-scan patterns generated from the
final netlist by the project's own generator in dft/atpg. The generator reads
the flat netlist and the kit's Liberty files, traces the 16 scan chains,
simulates the chain test and random patterns, solves each fault left over on
its cone with the Z3 SAT solver, and writes one pattern file with a fault
list and a coverage report beside it. Scan structure and clocking are given
in the specification, section 7.

1 Test procedure
================

Every tester cycle lasts 5 ns. The inputs change 0.5 ns into the cycle, the
outputs are strobed at 4.5 ns and ``clk`` rises at the end of the cycle. The
pins are held as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Pin
     - Shift
     - Capture
     - Note
   * - ``test_mode``
     - 1
     - 1
     - the test clock mux passes ``clk`` to the register port
   * - ``scan_en``
     - 1
     - 0
     - opens every clock gate while shifting
   * - ``rst_n``, ``s_axi_aresetn``
     - 1
     - pattern
     -
   * - ``scan_in``
     - load data
     - not driven by the pattern
     - taken as unknown in capture
   * - every other input
     - 0
     - pattern
     -

A pattern is a load of 490 shift cycles, one capture cycle and the unload,
which shifts out during the next pattern's load. In the capture cycle the
outputs are measured before the capture edge. A clock gate passes that edge
when its enable or test enable, latched while ``clk`` is low, is 1. A scan
flip-flop then takes its D input, or its scan input if its scan enable is 1;
behind a closed gate it holds. The SRAMs write when ``ce_in`` and ``we_in``
are 1 and register their read data when ``ce_in`` is 1 and ``we_in`` is 0.
Their read data are unknown at the start of every pattern, and the ACLK
divider register is unknown at all times.

Pattern 0 is the chain test: no capture, a load of ``0011`` repeated, and an
unload that is the load seen through each chain.

2 Fault model
=============

Every signal pin of every standard cell carries a stuck-at-0 and a stuck-at-1
fault, inputs and outputs alike, port buffers, tie cells, hold cells, clock
buffers and clock gates included. SRAM pins carry none, because the memory
BIST tests the macros. Faults are collapsed by two rules: faults of one cell
whose faulty functions are equal, and an output fault with the fault of the
same value at the only load of a net that is no port. A fault whose faulty
cell function equals the fault-free one is untestable from the start.

Every collapsed fault ends in one of the classes listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Class
     - Meaning
   * - detected
     - a capture pattern that the fault simulator confirms detects it
   * - chain
     - the chain test detects it, by simulation or by the clock rule
   * - untestable
     - no test exists in test mode, proven by the solver with the SRAM read
       data and the divider free and the SRAM inputs observed
   * - sram
     - a test exists only with the SRAM read data known or only at the SRAM
       inputs
   * - off_chain
     - the divider register, the cells that lead only into it or into the
       deselected input of the test clock mux, and faults seen only with the
       divider known
   * - aborted
     - none of the above was shown within the bound; counted as undetected

Test coverage is detected and chain faults over all faults but the untestable
ones. Fault coverage is the same over all faults.

A fault is detected only where a scan-out bit or a measured output that the
fault-free machine holds at 0 or 1 takes the complement in the faulty
machine. An unknown value on either side detects nothing.

3 Pattern generation
====================

3.1 Netlist and cells
---------------------

Each cell's function is read from the SS Liberty files of the AO, INVBUF, OA,
SEQ and SIMPLE libraries in LVT, RVT and SLVT at run time. A flip-flop's next
state comes from its ``ff`` group, and a clock gate's latch from its
``statetable``. Every function is turned into a truth table and the prime
implicants of the function and of its complement. Their union evaluates a
cell exactly in three-valued logic, which the sum of products of the Liberty
text does not. A cell, pin or function that cannot be modelled stops the run
with its name. Fill, decap and tap cells without signal pins are counted and
skipped. The two SRAM macros are modelled from the pins of the testbench's
behavioural models.

The capture frame is levelized once. Its sources are the forced inputs, the
scan flip-flop states, and the unknown SRAM read data and divider state.
``clk`` is 0 in the frame, since every output is strobed while it is low.
Each flip-flop's next state is a gate of its D, SE and SI inputs, its clock
enable and its state. The clock enable is traced from the flip-flop's clock
pin back to ``clk`` through buffers, the test clock mux and clock gates; a
cell on that path whose side input does not come from ``test_mode`` or the
divider, or a clock that arrives inverted, stops the run.

3.2 Scan chains
---------------

Each chain is followed from ``scan_in`` through buffers and inverters to
exactly one scan input or to ``scan_out``. The run stops on a broken chain,
a chain that ends at another chain's output, or a scan flip-flop on no chain.
The inversion parities of section 4.2 come from the same trace.

3.3 Chain test and clock rule
-----------------------------

The faults that can change what the chains shift (those whose cone reaches a
scan input, a scan enable, a clock gate's test enable or ``scan_out``) are
simulated through the chain test, 64 faults a word, cycle by cycle. Each word
evaluates only the chains that its faults reach, with the D cones of the
flip-flops whose scan enable a fault reaches; the other flip-flops follow the
fault-free shift. The chain test's unload is strobed while the next load
shifts in. A first pass takes that load as unknown. After the patterns are
fixed a second pass repeats it for the faults still left with pattern 1's
load, which the tester shifts in at that time.

Faults on the clock network are classed by rule. A fault that stops the clock
of any scan flip-flop is chain, since the flip-flops behind it no longer
shift. One that stops only SRAM clocks is sram. One that leaves the clock
unchanged while ``test_mode`` is 1, such as the mux select stuck at 1, is
untestable, and one that makes the clock follow the divider is off_chain.

The faults of the shift path still left are then simulated through the
load, capture and unload of the first eight capture patterns, every gate in
every cycle, 63 faults a word beside the fault-free machine, from unknown
states before the load. A fault that the measure or the unload of pattern n
shows is detected by pattern n. A fault that only the shift could show, and
that none of these showed, is never called untestable; it is left aborted.

3.4 Random patterns
-------------------

Patterns of random inputs and states are fault-simulated 64 at a time, each
fault in turn propagated from its site through its fanout cone only, with
fault dropping. A pattern is kept when it is the first to detect a fault.
Random patterns stop at the first batch that drops fewer than 0.02% of the
faults still open.

3.5 SAT on the cone
-------------------

Each fault still open is solved on its cone: the fanout of the site to the
observation points and the fan-in of those points. Every net carries two
literals in each machine, known 1 and known 0, and a gate's output may be
known only where one of its primes is satisfied by known inputs. The unknown
sources have both literals false. A solution therefore detects the fault for
every value of the unknowns. A chain of difference literals from the site
to an observation point guides the solver, and necessary conditions (a known
value at the site, a path on which both machines can be known and differ)
settle many faults before the solver is called. The eight observation points
nearest the site are tried first and all of them after a failure.

The classes follow from up to three problems, as listed below. Random
patterns with the read data and the divider free, observed at the SRAM inputs
as well, stand in for the second problem where they detect the fault.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Problem
     - Satisfied
     - Unsatisfied
   * - unknowns held, scan-out and outputs observed
     - test cube, detected once confirmed
     - next problem
   * - unknowns free two-valued, SRAM inputs observed as well
     - next problem
     - untestable
   * - divider free, read data unknown
     - off_chain
     - sram

The solver stops a problem after 10,000 conflicts; such a fault is aborted.
The Z3 contexts run in forked worker processes, one per thread, since
contexts in one process slow each other down through the allocator.

3.6 Test cubes and compaction
-----------------------------

A test cube is read from the solution by justifying one detecting observation
point back to the inputs, gate by gate through a satisfied prime, so that it
holds only the inputs that the detection needs. Compatible cubes are merged
into one pattern, the rest is filled at random, and the patterns are
fault-simulated against every open fault. The pattern set is then simulated
in reverse order, and a pattern that detects no fault first is dropped. A last
forward pass gives each detected fault the first pattern that detects it.

3.7 Checks of a run
-------------------

The generator reads its own pattern file back, rebuilds every load and force
line, simulates them and compares every measure and unload string, and exits
1 on a mismatch. tests/cases/atpg_small holds a hand-written netlist of two
scan flip-flops with a redundant consensus term; its run.sh passes when every
listed fault gets its expected class and a second list with one wrong class
is seen to mismatch.

3.8 Command
-----------

The generator is built with ``g++ -std=c++17 -O2 -pthread dft/atpg/*.cpp -lz3
-lz`` and run as ``ttu_atpg --netlist final.v --out DIR --threads 8``. Its
options are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Option
     - Effect
   * - ``--max-patterns N``
     - stops adding capture patterns at N; faults left are aborted
   * - ``--random-only``
     - leaves out the SAT step, for a quick run in CI
   * - ``--stop-share F``
     - share of the open faults under which random patterns stop (0.0002)
   * - ``--conflicts N``
     - conflict bound of one SAT problem (10,000)
   * - ``--shift N``
     - shift length when longer than the longest chain
   * - ``--check FILE``
     - only reads a pattern file back and compares it with simulation
   * - ``--top``, ``--liberty-dir``, ``--seed``
     - top module, Liberty folder (default from ``FLOW_HOME``), random seed

4 Hand-off format
=================

4.1 File
--------

The patterns are one text file, ``ttu.patterns``, in which a line starting
with ``#`` is a comment. The header lines are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Line
     - Content
   * - ``format ttu-scan-patterns 1``
     - format and version
   * - ``netlist final.v SHA256``
     - name and SHA-256 of the netlist read
   * - ``cycle_ns 5.0``
     - tester cycle
   * - ``shift 490``
     - shift cycles of every load and unload
   * - ``chains 16``
     - number of chains

4.2 Chains and pins
-------------------

Each chain is given by a line ``chain I scan_in[I] scan_out[I] length L
out_inverted P`` and one line ``cell POSITION INSTANCE INVERTED`` per scan
flip-flop, from position 0 at ``scan_in`` to position L-1 at ``scan_out``.
An instance name is written as in the netlist without the backslash.
``inverted`` is the parity of inversions from ``scan_in`` to the value that
the flip-flop captures (the complement of QN), and ``out_inverted`` the parity
from the last flip-flop's captured value to ``scan_out``.

The line ``inputs`` names every input but ``clk`` and ``scan_in`` in a fixed
order, bus bits as ``name[i]``, and ``outputs`` every output but ``scan_out``.
``shift_pins`` holds one character per input for every shift cycle:
``test_mode``, ``scan_en``, ``rst_n`` and ``s_axi_aresetn`` at 1 and every
other input at 0.

4.3 Patterns
------------

The lines of one pattern are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Content
   * - ``pattern N captures K``
     - number from 0, K capture cycles (0 for the chain test)
   * - ``load C BITS``
     - one per chain, 490 characters; character j is ``scan_in`` in shift
       cycle j
   * - ``force c BITS``
     - one per capture cycle, one character per input, ``scan_en`` 0 and
       ``test_mode`` 1
   * - ``measure c BITS``
     - one per capture cycle, one character per output, 0, 1 or X
   * - ``unload C BITS``
     - one per chain, 490 characters of 0, 1 or X; character j is
       ``scan_out`` strobed in shift cycle j of the next load

For a chain of length L below 490, load characters 0 to 489-L are padding,
load character 489-p ends in position p, unload character j shows position
L-1-j through the inversions, and unload characters from L on are X. After
the last pattern one more load of zeros carries its unload.

4.4 Companion files
-------------------

``faults.txt`` holds one line per collapsed fault: instance, pin, stuck value,
class, the first detecting pattern (0 for chain, ``-`` otherwise) and unit,
with spaces in unit names written as ``_``. ``coverage.rpt`` holds the counts
and coverages by class and by unit, the pattern count and the tester time.

5 Results
=========

5.1 Coverage
------------

The figures below come from the run on the release 1.2 final netlist
(SHA-256 67b7fa5a...de29d06, 45,764 standard cells), with the command of
section 3.8 on 8 threads. They rest on the behavioural SRAM models.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Collapsed
     - Uncollapsed
   * - faults
     - 198,507
     - 336,954
   * - detected
     - 90,546
     - 176,547
   * - chain
     - 55,042
     - 59,125
   * - untestable
     - 1,732
     - 2,159
   * - sram
     - 50,983
     - 98,913
   * - off_chain
     - 9
     - 15
   * - aborted
     - 195
     - 195
   * - test coverage
     - 73.99%
     - 70.39%
   * - fault coverage
     - 73.34%
     - 69.94%

The run took 1,147 patterns including the chain test, 563,666 tester cycles or
2,818.3 us at 200 MHz, and 353.3 s on 8 threads of a machine shared with
other jobs. No SAT problem reached the conflict bound. Four capture patterns
and the chain test were also simulated at gate level with the kit's cell
models, 41,214 strobes without a mismatch, and two detected faults forced
there were seen in the unload of the pattern that the fault list names.

5.2 By unit
-----------

A combinational cell belongs to the unit of the nearest register, port or
SRAM pin that its outputs feed, counted in cells. Clock gates and the clock
network belong to clock and reset. The lane's ``action_lookup`` registers
are counted with action and its ``lane_reset`` register with clock and
reset. The collapsed faults by unit are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 11 11 11 11

   * - Unit
     - Faults
     - Detected
     - Chain
     - Untestable
     - sram
     - Aborted
     - Test coverage
   * - ingress
     - 7,394
     - 2,367
     - 4,999
     - 28
     - 0
     - 0
     - 100.00%
   * - hash
     - 9,681
     - 7,422
     - 1,719
     - 516
     - 0
     - 24
     - 99.74%
   * - filter
     - 16,000
     - 1,106
     - 495
     - 6
     - 14,392
     - 1
     - 10.01%
   * - table
     - 18,764
     - 2,520
     - 2,803
     - 16
     - 13,415
     - 10
     - 28.39%
   * - resolve
     - 1,813
     - 656
     - 558
     - 2
     - 597
     - 0
     - 67.03%
   * - action
     - 9,382
     - 232
     - 150
     - 51
     - 8,949
     - 0
     - 4.09%
   * - delay
     - 26,260
     - 8,482
     - 17,765
     - 0
     - 0
     - 13
     - 99.95%
   * - edit
     - 24,888
     - 15,657
     - 9,185
     - 41
     - 0
     - 5
     - 99.98%
   * - lane update
     - 52,180
     - 34,141
     - 8,744
     - 1,024
     - 8,262
     - 9
     - 83.83%
   * - counters
     - 5,629
     - 4,264
     - 1,362
     - 3
     - 0
     - 0
     - 100.00%
   * - update
     - 12,329
     - 7,976
     - 4,289
     - 3
     - 0
     - 61
     - 99.51%
   * - register port
     - 6,546
     - 4,831
     - 1,664
     - 3
     - 0
     - 48
     - 99.27%
   * - MBIST
     - 980
     - 767
     - 206
     - 7
     - 0
     - 0
     - 100.00%
   * - clock and reset
     - 6,661
     - 125
     - 1,103
     - 32
     - 5,368
     - 24
     - 18.52%

The 9 off_chain faults are all in clock and reset.

5.3 What limits the coverage
----------------------------

The sram class holds the coverage below the aim of 98%. Random patterns show
17,957 of its faults at the SRAM inputs with the read data unknown (address,
write data, enables and the clock gate enables), 11,095 only through read data
made known, 7 either way and 21,924 in neither alone. Every sram fault has a
test once the read data are free and the SRAM inputs are observed, so the
sram class bounds the test coverage at 99.23%.

A multi-capture pattern can make read data known with the SRAM models as they
are: it writes a word in the first capture, reads it in the second, which
loads ``rd_out`` at that edge, and observes the logic behind the read data in
the third. Three captures are needed because a single-port macro cannot write
and read in one cycle and its read data are registered. The generator does
not produce such patterns yet.

The design changes that would reach the aim are listed below, with estimated
sizes. None of them has been built or simulated.

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 22

   * - Change
     - Content
     - Cells
     - Gain
   * - SRAM bypass in test mode
     - a mux on each of the 2,204 read-data bits that selects the macro's
       write data while ``test_mode`` is 1
     - about 2,250
     - most of the 11,095 read-data faults and of the 21,924 that need both,
       since write-data faults then show through the read-data logic
   * - observation test points
     - one scan flip-flop per SRAM fed by an XOR tree of its address, enable
       and clock gate enable bits (232 bits in all)
     - about 250
     - most of the 17,957 faults seen at the SRAM inputs
   * - divider on a chain
     - a scan flip-flop for the ACLK divider
     - 1
     - 9 faults, 0.005%

The bypass adds a mux to the SRAM read paths of pipeline cycles 3 and 4,
which the specification names as the known timing risk. Of the 195 aborted
faults, 179 are scan enable pins stuck at 0 that none of the simulated shifts
showed, and 16 are scan enable pins stuck at 1 of flip-flops that would then
capture ``scan_in``, which no capture cycle drives.
