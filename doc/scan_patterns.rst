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

A pattern is a load of 490 shift cycles, one to three capture cycles and
the unload, which shifts out during the next pattern's load. In each capture
cycle the outputs are measured before the capture edge. A clock gate passes
that edge when its enable or test enable, latched while ``clk`` is low, is 1.
A scan flip-flop then takes its D input, or its scan input if its scan
enable is 1; behind a closed gate it holds. The SRAMs write when ``ce_in`` and ``we_in``
are 1 and register their read data when ``ce_in`` is 1 and ``we_in`` is 0.
Their read data are unknown at the start of every pattern, and the ACLK
divider register is unknown at all times.

The memory BIST runs in functional mode before the scan test, and its last
March element leaves every word of all 20 macros at 0 (specification,
section 6). No SRAM is accessed while ``scan_en`` is 1. The patterns are
therefore applied in the order listed below, so that the two-capture
patterns find every word still at 0.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Patterns
     - Captures
     - SRAM use
   * - chain test, pattern 0
     - 0
     - none
   * - read patterns
     - 2
     - no write in either capture; a read in the first capture makes the
       read data known 0 in the second
   * - write-read patterns
     - 3
     - a word written in the first capture and read at the same address in
       the second is known in the third
   * - single patterns
     - 1
     - free; read data unknown

Pattern 0 is the chain test: no capture, a load of ``0011`` repeated, and an
unload that is the load seen through each chain.

2 Fault model
=============

Every signal pin of every standard cell carries a stuck-at-0 and a stuck-at-1
fault, inputs and outputs alike, port buffers, tie cells, hold cells, clock
buffers and clock gates included. SRAM pins carry none, because the memory
BIST tests the macros. A fault on an input pin changes that pin alone, also
where another input of the same cell is on the same net, as synthesis leaves
two inputs of one term tied together in many AO and OA cells.

Faults are collapsed by two rules: faults of one cell whose faulty functions
are equal, and an output fault with the fault of the same value at the only
load of a net that is no port. The functions are compared over the input
combinations that can occur, in which pins on one net carry one value. A
fault whose faulty cell function equals the fault-free one there is
untestable from the start, for example A2 stuck at 1 of an AO32 with A2 and
A3 on one net.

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
       inputs, and no multi-capture pattern detects it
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

3.7 Patterns of several captures
--------------------------------

The faults of the sram class need known SRAM read data, which one capture
never has. For patterns of several captures the capture frame is copied once
per capture. The next states of one frame are the states of the next, each
capture's force line drives its own copy of the inputs, the outputs are
measured in every frame, and the last frame's next states are unloaded. A
fault sits in every frame at once. The read data of the last frame follow
from the SRAM model of the pattern kind, as listed below, and are unknown in
every other case.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 44

   * - Kind
     - Frames
     - Read data known
     - Condition
   * - read
     - 2
     - 0, in frame 2
     - the SRAM's clock enable and ``ce_in`` are 1 and ``we_in`` is 0 in
       frame 1, and no read pattern writes an SRAM
   * - write-read
     - 3
     - the data written in frame 1, in frame 3
     - written in frame 1, read in frame 2, with equal addresses in frames 1
       and 2

Read patterns rest on the words that the BIST leaves at 0. The generator
checks that ``ce_in`` of every SRAM is 0 in shift whatever the states hold,
and holds ``we_in`` of every SRAM at a known 0 in both captures of every
read pattern. The SAT problem carries that condition and the test cube its
justification, so random fill cannot break it, and every written read
pattern is simulated again for it. A fault that can change an SRAM's
``ce_in``, ``we_in`` or clock enable in any frame may have written a word in
an earlier pattern, so that SRAM's read data stay unknown in the faulty
machine of such a fault. Write-read patterns rest on no earlier contents, so
they may write in any capture.

The faults still in the sram class after the single patterns are targeted,
except those of the shift path and those classed by the clock rule. Random
patterns come first, for read patterns with every ``we_in`` held at 0 by one
cube that a backtrace finds. SAT on the frames follows for each fault left,
with the merging, random fill and fault simulation of section 3.6. Its
problems stop at 1,000 conflicts and the step after the first 3,072 faults
in the list, since problems over several frames are large. Both bounds are
counts, not times, so that a run repeats exactly at a fixed thread count.
The merged cubes are then filled at random again, 64 patterns at a time,
until a batch drops fewer than the random-pattern share of section 3.4, or
after 64 batches. Random patterns almost
never give two equal addresses, so write-read patterns come from the cubes
alone. A fault that no multi-capture pattern detects stays sram.

3.8 Checks of a run
-------------------

The generator reads its own pattern file back, rebuilds every load and force
line, simulates them on the model of their number of captures and compares
every measure and unload string. It also checks that no read pattern writes
an SRAM or follows a pattern that may write, and exits 1 on a mismatch.
tests/cases/atpg_small holds a hand-written netlist of two scan flip-flops
with a redundant consensus term and an AO21 with both A inputs on one net;
its run.sh passes when every listed fault gets its expected class and a
second list with one wrong class is seen to mismatch.

The gate-level pattern bench (tests/patterns) sets every word of every SRAM
model to 0 from the testbench before the first pattern and before each fault
injection job. This stands in for the memory BIST that runs before the scan
test, which the bench does not simulate. The SRAM models themselves are
unchanged.

3.9 Command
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
   * - ``--sram KIND``
     - multi-capture patterns for the sram class: ``unknown`` (none),
       ``zero`` (read patterns), ``write`` (write-read patterns) or
       ``zero,write`` (both, in that order); ``write`` by default
   * - ``--frame-conflicts N``
     - conflict bound of one SAT problem over several frames (1,000)
   * - ``--frame-targets N``
     - faults given to the SAT step of each multi-capture kind (3,072)
   * - ``--frame-refills N``
     - most batches of 64 random fills of the merged cubes (64)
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
     - number from 0, K capture cycles (0 for the chain test, 2 for a read
       pattern, 3 for a write-read pattern, 1 otherwise)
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
L-1-j through the inversions, and unload characters from L on are X. The
capture cycles of one pattern follow each other without a shift, and the
unload shows the states after the last of them. After the last pattern one
more load of zeros carries its unload.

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

The figures below come from run 33, the default command of section 3.9 run
by ``make patterns`` on 8 threads on the final netlist of that run (46,428
standard cells). They rest on the behavioural SRAM models.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Collapsed
     - Uncollapsed
   * - faults
     - 192,107
     - 339,314
   * - detected
     - 95,320
     - 199,359
   * - chain
     - 55,640
     - 62,062
   * - untestable
     - 5,169
     - 11,187
   * - sram
     - 35,564
     - 66,277
   * - off_chain
     - 9
     - 15
   * - aborted
     - 405
     - 414
   * - test coverage
     - 80.75%
     - 79.67%
   * - fault coverage
     - 78.58%
     - 77.04%

The run gave 1,408 patterns including the chain test, 231 of them of three
captures, in 692,279 tester cycles or 3,461.4 us at 200 MHz. The SAT step of
the single patterns gave 28,272 problems to the solver, of which 22,540 were
satisfied, 5,732 unsatisfied and none reached the bound. The three-capture
step gave 1,923 problems for the first 3,072 of the 47,701 sram faults: 333
satisfied, 1,536 unsatisfied and 54 at the bound. The bench proved every
pattern over 692,279 cycles without a mismatch, and caught each of the 500
detected and 50 chain faults that it injected with seed 1.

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
     - 7,444
     - 2,408
     - 5,008
     - 28
     - 0
     - 0
     - 100.00%
   * - hash
     - 9,525
     - 7,105
     - 1,762
     - 654
     - 0
     - 4
     - 99.95%
   * - filter
     - 15,143
     - 4,580
     - 517
     - 58
     - 9,988
     - 0
     - 33.79%
   * - table
     - 18,718
     - 8,466
     - 2,936
     - 78
     - 7,232
     - 6
     - 61.17%
   * - resolve
     - 1,631
     - 570
     - 561
     - 49
     - 451
     - 0
     - 71.49%
   * - action
     - 10,820
     - 820
     - 144
     - 419
     - 9,435
     - 2
     - 9.27%
   * - delay
     - 26,296
     - 8,566
     - 17,719
     - 0
     - 0
     - 11
     - 99.96%
   * - edit
     - 23,455
     - 13,643
     - 9,193
     - 615
     - 0
     - 4
     - 99.98%
   * - lane update
     - 49,853
     - 33,084
     - 9,080
     - 2,385
     - 5,298
     - 6
     - 88.83%
   * - counters
     - 5,534
     - 4,075
     - 1,362
     - 96
     - 0
     - 1
     - 99.98%
   * - update
     - 11,531
     - 6,645
     - 4,071
     - 515
     - 0
     - 300
     - 97.28%
   * - register port
     - 6,305
     - 4,425
     - 1,665
     - 167
     - 0
     - 48
     - 99.22%
   * - MBIST
     - 979
     - 750
     - 204
     - 25
     - 0
     - 0
     - 100.00%
   * - clock and reset
     - 4,873
     - 183
     - 1,418
     - 80
     - 3,160
     - 23
     - 33.40%

The 9 off_chain faults are all in clock and reset.

5.3 Input-pin faults on shared nets
-----------------------------------

The first generator listed a pin's uses as every gate input of its cell on
the pin's net, so a fault on A2 of an AO32 with A2 and A3 on one net was
simulated, solved and collapsed as A2 and A3 stuck together. The pattern
bench, which forces only the faulty pin, injected 500 detected faults of a
release 1.2 fault list and missed 39, every one on such a pin. A pin's uses
are now the gate inputs of that pin alone, and collapsing compares faulty
functions only over input combinations that can occur (section 2). The runs
below are on the current netlist (SHA-256 c1d09850...), with the command of
section 3.9 and ``--sram unknown``, before and after the change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - collapsed faults
     - 197,961
     - 192,107
   * - untestable, collapsed
     - 1,373
     - 5,169
   * - untestable, uncollapsed
     - 1,615
     - 11,187
   * - detected, collapsed
     - 90,598
     - 83,179
   * - sram, collapsed
     - 49,988
     - 47,763
   * - test coverage, collapsed
     - 74.36%
     - 74.23%
   * - patterns
     - 1,197
     - 1,207

The netlist holds 4,151 cells with two inputs on one net, mostly AO32,
AO332, OA332 and OA331, with 21,950 pin faults on those inputs. Of the 6,487
of them that both fault lists name, 2,752 went from detected to untestable,
1,045 from sram to untestable and 24 from detected to sram. The faults that
turned untestable are redundant: the cell's output does not depend on the
faulty pin once its twin carries the same value.

With the change, the bench injected 500 detected and 50 chain faults with
seed 1 and again with seed 2, and a further 500 of the 2,395 detected faults
on shared-net pins with seed 1. It caught every one of them, and the proof of
all 1,207 patterns passed with 593,126 cycles and no mismatch.

5.4 Patterns of several captures
--------------------------------

Each kind of section 3.7 was run on the current netlist with the command of
section 3.9 and its ``--sram`` value, with the multi-capture SAT step bound
to 1,000 conflicts a problem and 240 s, before the random fills of the
merged cubes were added. The figures are listed below beside the run with
single patterns only. The runs shared the machine with other jobs, so their
times are not comparable to the first round's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Single only
     - Read
     - Write-read
   * - sram faults, collapsed
     - 47,763
     - 43,708
     - 34,046
   * - detected, collapsed
     - 83,179
     - 87,215
     - 96,866
   * - test coverage, collapsed
     - 74.23%
     - 76.40%
     - 81.54%
   * - multi-capture patterns
     - 0
     - 27
     - 184
   * - patterns in all
     - 1,207
     - 1,234
     - 1,355
   * - tester time at 200 MHz
     - 2,965.6 us
     - 3,032.1 us
     - 3,330.8 us
   * - run time, threads
     - 334.9 s, 8
     - 769.3 s, 8
     - 788.2 s, 7
   * - faults that SAT reached in 240 s
     - 
     - 25,600 of 47,697
     - 1,792 of 47,701
   * - SAT variables a problem
     - 
     - 3,541
     - 51,601

Read patterns gain little. With every word at 0, no fault on an address or
write data path can show, and the read data carry a constant that exercises
only one value of the logic behind them. Holding every ``we_in`` at 0 in both
frames brings the executor's and the BIST's state logic into each problem,
and 699 of its 2,287 SAT problems reached the conflict bound. The 176 cubes
found and one batch of random patterns gave 27 patterns, which detect 4,055
faults.

Write-read patterns make the written data and the address match visible, so
address, write data and enable faults show through the read data. Their
problems span three frames and are large, and in 240 s the solver reached
only 1,792 faults. Its 285 cubes gave 184 patterns, whose fault simulation
detected 13,717 sram faults, most of them never targeted. Write-read patterns
are therefore the default, and the default run of section 5.1 adds the
random fills of their merged cubes.

Both pattern files passed the bench with zeroed SRAMs: the proof of every
pattern without a mismatch (606,410 and 666,162 cycles), injection of 500
detected and 50 chain faults with seeds 1 and 2, and injection of 500 faults
drawn from those that the multi-capture patterns detect (seeds 1 and 2 for
read patterns, seed 1 for write-read patterns). Every injected fault was
caught. The proof of the read patterns without
zeroed SRAMs failed in 23 of their 27 patterns with 3,856 unknown strobes,
which shows that their expected values rest on the zeroed words.

5.5 What limits the coverage
----------------------------

The sram class still holds the coverage below the aim of 98%. Random patterns
of one capture show 10,252 of its faults at the SRAM inputs with the read data
unknown (address, write data, enables and the clock gate enables), 7,769
only through read data made known, 0 either way and 17,543 in neither
alone. Every sram fault has a test once the read data are free and the SRAM
inputs are observed, so the sram class bounds the test coverage at 99.78%.
Write-read patterns reach many of them without a design change, but each
needs a SAT problem over three frames, and within its bound the default
run's solver reached the first 3,072 of the 47,701 faults targeted.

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
     - most of the 7,769 read-data faults and of the 17,543 that need both,
       since write-data faults then show through the read-data logic
   * - observation test points
     - one scan flip-flop per SRAM fed by an XOR tree of its address, enable
       and clock gate enable bits (232 bits in all)
     - about 250
     - most of the 10,252 faults seen at the SRAM inputs
   * - divider on a chain
     - a scan flip-flop for the ACLK divider
     - 1
     - 9 faults, 0.005%

The bypass adds a mux to the SRAM read paths of pipeline cycles 3 and 4,
which the specification names as the known timing risk. Of the 405 aborted
faults, 380 are scan enable pins stuck at 0 that none of the simulated shifts
showed, 16 are scan enable pins stuck at 1 of flip-flops that would then
capture ``scan_in``, which no capture cycle drives, and 9 are on other pins.
