=========================
Almansa-TTU specification
=========================

1 Design
========

Almansa-TTU is the VLAN tag translation unit of a metro aggregation switch.
Each lookup lane takes one parsed header per core clock cycle, looks its tags
up in two rule tables, pushes, pops or rewrites its S- and C-tags and hands
the header downstream exactly 8 cycles later. Rules are written over a 32-bit
AXI4-Lite register port and applied to the tables in the lanes' idle cycles.

The block is implemented flat on ASAP7 at 1.5 GHz and signed off as one level
named ``ttu``. The top module is ``ttu``, and its one sizing parameter is
``LANES`` (planned 2, range 1 to 2). The plan put one lane at about 34,000
cells and ten SRAM macros, and the block at about 75,000 cells and 20 macros.
The synthesized block has 41,003 cells and 20 macros, and its scan netlist
fills the core to 63.1% against the 62% of the outline, a miss (section 9.1).

A 64-byte frame occupies 84 bytes (672 bits) on the line, preamble and
inter-frame gap included. A 1.6 Tb/s pipe therefore carries 2.38 G frames/s.
Two lanes at 1.5 GHz give 3.0 G lookups/s, which leaves 20.6% of the cycles
spare for rule updates. At full load the block delivers 2 x 672 bits x 1.5 GHz
= 2016 Gb/s. A switch holds four units, or eight units of one lane, each of
which serves an 800 Gb/s pipe.

Ports, registers, the key and action formats and the command rules are
specified in the Interface document. This document covers the structure,
clocking, floorplan, budgets, verification and layout flow.

2 Units
=======

The units are listed below, one module per file. SRAMs, clock gates, the
clock mux, clock buffers and synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Module
     - Instances
     - Function
   * - ``ttu_lane``
     - 1 per lane
     - one lookup lane with its ten SRAM wrappers and counters
   * - ``ttu_ingress``
     - 1 per lane
     - input registers at the west edge, keys of both types
   * - ``ttu_hash``
     - 2 per lane, 1 per executor
     - four hashes of a 32-bit key
   * - ``ttu_filter``
     - 2 per lane
     - counting Bloom filter of one key type, counter select, pass decision
   * - ``ttu_table``
     - 2 per lane
     - d-left table of one key type, eight 32-bit compares, in-table priority
   * - ``ttu_resolve``
     - 1 per lane
     - priority between key types, enable and address of one action bank
   * - ``ttu_action``
     - 2 per lane
     - action bank of one key type
   * - ``ttu_delay``
     - 1 per lane
     - header window and tag fields carried beside the lookup
   * - ``ttu_edit``
     - 1 per lane
     - tag edit into a 40-byte window, output registers at the east edge
   * - ``ttu_lane_counters``
     - 1 per lane
     - lookup, hit and drop counters
   * - ``ttu_lane_update``
     - 1 per lane
     - clear sequence and rule commands applied to its own lane's macros
   * - ``ttu_update``
     - 1
     - command queue shared by both lanes
   * - ``ttu_regs``
     - 1
     - AXI4-Lite slave and registers on ACLK
   * - ``ttu_mbist``
     - 1
     - March C- sequencer for every macro
   * - ``ttu_clock_reset``
     - 1
     - ACLK divider, test clock mux, reset synchronizers
   * - ``ttu_sram_256x128``, ``ttu_sram_2048x39``
     - 16, 4
     - SRAM wrapper with clock gate, access select, read bypass, observe
       registers and BIST compare collar
   * - ``ttu_clock_gate``, ``ttu_clock_mux``, ``ttu_clock_buffer``, ``ttu_sync``
     - as needed
     - wrappers of the kit's clock cells and the two-stage synchronizer

3 Lookup pipeline
=================

3.1 Stages
----------

Each header carries a single-tag key and a double-tag key. A double-tagged
header probes both key types, a single-tagged header probes the single type
only, and an untagged header probes nothing. Keys, hashes, priorities and the
default action are defined in Interface, section 3.

The stages of one lane are listed below. A header driven on the west ports in
cycle n is captured by the input registers at edge E0 (the rising edge that
ends cycle n), and each stage takes one cycle. A stage is named by the edge at
which its work is captured.

.. list-table::
   :header-rows: 1
   :widths: 8 22 44 26

   * - Edge
     - Starts from
     - Work
     - Ends in
   * - E0
     - west ports
     - capture, never clock-gated
     - input registers
   * - E1
     - input registers
     - key formation, eight hashes, probe bits
     - hash registers
   * - E2
     - hash registers
     - filter row address and enable of each probed type
     - filter SRAM inputs
   * - E3
     - filter SRAM outputs
     - counter select, pass decision
     - bucket SRAM enable, address and gate enable, pass registers
   * - E4
     - bucket SRAM outputs, pass registers
     - compares gated by the pass bit, in-table and type priority
     - action SRAM enable, address and gate enable, hit registers
   * - E5
     - action SRAM outputs
     - action word or default action
     - action register
   * - E6
     - action register
     - edit decode, new tag words
     - edit registers
   * - E7
     - edit registers
     - byte shift and tag insertion into 40 bytes
     - output registers at the east edge

The output registers are loaded at edge E7, which ends cycle n + 7, so the
header appears on the east ports in cycle n + 8. The latency is 8 cycles for
every header, against a limit of 10. The two spare cycles are held for
transport or edit registers that placed timing may call for, and the latency
stays fixed if they are used.

3.2 Critical stages
-------------------

The E3 and E4 stages stay single-cycle because a bucket read cannot start
before its filter answer, and an action read cannot start before its
compare. A bucket that is not enabled keeps its last output. Each type's pass
bit is therefore registered at E3 and gates that type's compares in the next
cycle, so a filter miss never gives a hit from a stale bucket output.

The action register selects between the action bank's output and the live
default action from the registered hit bit. A header that probes and misses
takes the default action exactly as an untagged header does.

3.3 Lane clock gate
-------------------

The pipeline data registers after the input registers run on ``lane_clock``,
which is ``clk`` through the lane's clock gate. The gate is enabled while any
registered stage valid bit is set. The input registers and their valid bit
stay on ``clk``, because ``prsL_valid`` arrives too late in the cycle to open a
gate for the edge that captures it. Valid bits, counters, the executor and
the BIST collars also run on ``clk``.

4 Memories
==========

Each lane owns the ten macros listed below, 20 in all. The index m is also
the macro's position in BIST_FAIL (bit 10 x lane + m).

.. list-table::
   :header-rows: 1
   :widths: 8 26 20 46

   * - m
     - Macro
     - Kit cell
     - Contents
   * - 0, 1
     - filter single, banks A and B
     - fakeram_256x128
     - 32 counters of 4 bits a row, 8192 a bank
   * - 2, 3
     - filter double, banks A and B
     - fakeram_256x128
     - as above
   * - 4, 5
     - table single, subtables 0 and 1
     - fakeram_256x128
     - one bucket of four 32-bit keys a row
   * - 6, 7
     - table double, subtables 0 and 1
     - fakeram_256x128
     - as above
   * - 8
     - action single
     - fakeram7_2048x39
     - one 39-bit action a slot
   * - 9
     - action double
     - fakeram7_2048x39
     - as above

Every macro has one port, so in each cycle it is used by exactly one of the
lookup, the update executor, the BIST or nobody. The wrapper takes the
address and data from the executor when its enable is set, else from the BIST
bus when its enable is set, else from the lookup. The executor never accesses
a macro in a cycle in which the lookup uses it (section 5.3), and the BIST runs
only on drained lanes with an idle executor (section 6). The macro's clock
pin is driven by its own clock gate, enabled only for an access. Its chip
enable is held low while ``scan_en`` is 1.

The hold delay of the executor and BIST inputs sits on their legs ahead of
the select, so the lookup legs into the E3 and E4 stages carry no hold
buffers.

The kit's Verilog models of both macros OR a write into the stored word. The
project simulates with its own behavioural models, which keep the kit's
module and pin names and store plain writes. A read with ``ce_in`` at 1 and
``we_in`` at 0 loads ``rd_out`` at the clock edge. A write stores ``wd_in`` and
leaves ``rd_out`` unchanged, and ``rd_out`` also holds while ``ce_in`` is 0.

5 Update engine and ordering
============================

5.1 Queue and executors
-----------------------

Software keeps the table image and chooses each rule's slot. A command enters
one queue of eight entries shared by both lanes (Interface, section 7). Each
lane's executor applies every command, in order, to its own lane's copy. An
entry leaves the queue when both lanes have applied it. The executor computes
every index from the key with its own copy of the lookup's hash functions.

5.2 Order of accesses
---------------------

A filter or bucket write is a read-modify-write of the whole row, because the
macros have no write mask. The order of accesses within one lane is given
below for each command that passes its check.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Operation
     - Accesses in order
   * - insert
     - read filter rows A and B and the bucket row, write the action, write
       filter rows A and B (counters +1), write the bucket row (key appears)
   * - delete
     - read the bucket row and filter rows A and B, write the bucket row (key
       cleared), write filter rows A and B (counters -1)
   * - relocate to the other subtable
     - read both bucket rows, write the action at the new slot, write the new
       row with the key, write the old row with its way cleared
   * - relocate within one row
     - read the row, write the action at the new slot, write the row with the
       key in both ways, then write that result with the old way cleared
   * - relocate to the same slot
     - read the row, write the action

Counters therefore rise before an entry appears and fall after it goes, and a
relocation writes the new slot before it frees the old one. A lookup reads
the filter one cycle before the bucket, so a bucket write comes at least one
cycle after the filter write of an insert, and a filter write at least one
cycle after the bucket write of a delete. The second write of a relocation
within one row is built from the first write's result, not from the row read.

The executor takes each command in the same steps. It registers the command
and its hashes, reads the filter rows and then the bucket row (a relocation
reads both bucket rows and no filter row), waits one cycle for the read data
and checks the command against it. It then makes the writes of the table in
their order. A command that fails its check writes nothing and ends there.
The result that a lookup returns while a command is in progress is stated in
Interface, section 7.2.

While the checks hold, a delete never meets a counter at 0, because the
insert that stored its key raised both of its counters. The rule that a
counter at 0 stays at 0 (Interface, section 7.2) is therefore a safeguard.

5.3 Access groups
-----------------

The executor waits, access by access, until the group it needs is free. Banks
A and B of one filter form one group and are accessed in the same cycle. Both
subtables of one table form one group, and each action bank is a group. The
lane tells the executor which groups its lookup uses in the current cycle
from registered stage bits, as listed below (t is the key type).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group of type t
     - Busy when
   * - filter
     - the header at the E2 stage is valid and probes type t
   * - table
     - the header at the E3 stage is valid and probes type t, whether or not
       it passes the filter
   * - action
     - the header at the E4 stage is valid and probes type t, whether or not
       it hits

The table and action rules are conservative, so the executor needs no late
signal from the E3 or E4 logic. A lookup and an update therefore never meet on
one macro, and the update is the one that waits.

5.4 Bubble request
------------------

The executor raises its lane's ``prsL_bubble_req`` while the lane has more than
one unapplied command, while its head command has waited more than the age
limit of 32 cycles, during a core reset and the clear sequence, and while the
BIST is requested or running. The wait is counted from the first cycle in
which the command is at the head of that lane's queue, or, for a command held
by the BIST (section 6), from the end of the run. The request is registered,
and the core reset sets its register.

The parser's obligation and the completion bound are stated in Interface,
section 5. The bound is the age limit plus 23 cycles. The 23 cycles are the
least margin with which the progress model of section 5.6 passes, at age
limits of 2, 4 and 8 alike. A parser that ignores the request only delays
commands.

5.5 Clear sequence
------------------

The SRAMs power up with random contents. After every core reset each executor
writes zeros to rows 0 to 255 of its lane's eight 256x128 macros, all eight in
each cycle, for 256 cycles. Only then is STATUS.ready set. The action banks
are not cleared, because an action is read only on a hit, and every key that
can hit was written by an insert, which writes its action first. The
behaviour at the ports during the sequence is given in Interface, section 3.6.

5.6 Ordering and progress models
--------------------------------

The rules of this section are checked with two Murphi models, which
``make model`` runs with rumur outside CI. Both were written before the
update RTL.

The ordering model follows one lookup through lane 0 cycle by cycle while both
lanes' executors apply inserts, deletes and relocations to two keys that share
one filter counter. It holds one bucket in each subtable, with two ways and
their action slots. It checks that no lookup misses a stored key through the
filter, that a hit returns that key's own action, that every lookup sees the
state from before or from after each command, and that both lanes' copies
agree once the queue is empty.

The progress model covers the queue, the head pointer of each lane, the bubble
request and the completion bound. Lane 0 is modelled cycle by cycle, with a
parser that fills every cycle until it is asked for bubbles and then keeps to
the parser's obligation of Interface, section 5. It checks that every command
completes within the bound and that the lanes apply the commands in order.

Both models are cut down so that each run ends within five minutes. The
ordering model leaves out the following:

* the second key type, whose macros are disjoint and whose steps are the same,
* filter bank B, which is read and written in the same cycles as bank A,
* the clear sequence and the BIST.

Its queue holds two commands instead of eight, at most three commands are
written in one run, and the counter saturates at 2 instead of 15. Each key
has one action value, so a stale action of the same key is not told apart
from the current one. The progress model leaves out the table contents, which
the ordering model covers, and reduces each command to its sequence of
accesses. Its queue holds two commands instead of eight, and its age limit is
4 cycles instead of 32.

Writing the models settled three rules, which section 5.2, section 5.4 and
Interface, section 7.2 now state. They are the result that a lookup returns
while a command is in progress, the steps of the executor, and the cycle from
which the age of a command counts.

The runs are listed below. The first two check the rules as specified, and
each of the others seeds one fault into a model. The identifiers are those of
the design review.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Run
     - Model
     - Finding
     - Result
   * - rules as specified
     - ordering
     -
     - no error, 17,706,408 states, 180 s on 4 threads
   * - rules as specified
     - progress
     -
     - no error, 458,332 states, 1 s
   * - second write of a move within one row built from the first read
     - ordering
     - R1, R9
     - error found
   * - insert writes the bucket row before the filter rows
     - ordering
     -
     - error found
   * - delete lowers the counters before it clears the bucket row
     - ordering
     -
     - error found
   * - relocation clears the old way before it writes the new one
     - ordering
     -
     - error found
   * - insert writes the action last
     - ordering
     -
     - error found
   * - delete without its check
     - ordering
     - R10
     - error found
   * - bubble request without the age term
     - progress
     - R3
     - error found, a single command under a full parser never completes

Every seeded fault was caught. The testbench repeats the cases of R1, R9 and
R10 in ``+test=commands`` and that of R3 in ``+test=ordering`` (section 12.1).

6 Memory BIST
=============

The BIST is started from the register port (Interface, section 8). It first
raises both bubble requests and drops new headers. It then waits until both
lanes' pipelines are empty, both executors are idle and each lane has applied
the commands queued before the start request. A pipeline counts as empty when
no accepted header is in flight. Headers that arrive after the request are
dropped and do not count, so a parser that ignores the bubble request cannot
hold the BIST off. The clear sequence also finishes before the BIST takes the
macros. Only then does it run.

Each lane counts the commands that it had not applied when the start request
was taken. During the drain it offers the head of the queue to its executor
only while that count is above zero, and during the run not at all. The drain
ends when both counts are zero, both pipelines are empty and both executors
are idle. A command written after the start therefore waits in the queue
until the run ends and is applied then, and later commands never hold the run
off. STATUS.bist_busy is 1 from the start request to the end of the run, the
drain included.

The run is a March C- over all 20 macros in parallel, with a solid background
(every bit of a word written with the same value). The elements are listed
below, over addresses 0 to 2047. A 256x128 macro takes part only at addresses
below 256.

.. list-table::
   :header-rows: 1
   :widths: 10 20 25 45

   * - Element
     - Order
     - Operations
     - Cycles
   * - 1
     - up
     - write 0
     - 2048
   * - 2
     - up
     - read 0, write 1
     - 4096
   * - 3
     - up
     - read 1, write 0
     - 4096
   * - 4
     - down
     - read 0, write 1
     - 4096
   * - 5
     - down
     - read 1, write 0
     - 4096
   * - 6
     - up
     - read 0
     - 2048

The run takes 10 x 2048 = 20,480 cycles (13.7 us at 1.5 GHz) after the drain.
Each read's data is compared in the wrapper's collar in the next cycle, at the
outputs of the read bypass muxes (section 7.5.1). A 256x128 wrapper compares
both of its read branches, the lookup and the update engine's, and a 2048x39
wrapper its lookup branch. The compare is split into groups of 32 bits (13
bits in a 2048x39 wrapper), each group's mismatch is registered, and a
registered mismatch sets that macro's sticky fail flag in the cycle after.
The BIST signals done four cycles after the last read, so every flag is set
before done. All flags are cleared when a run starts. The last element leaves
every macro at zero, so the tables are empty after a run. A core reset aborts
the BIST.

In func the bypass is off, so the collar sees the macro's data through the
muxes, and the March test also covers the mux legs that a scan capture cannot
reach (section 7.5.6).

7 Clocks, modes and test
========================

7.1 Clocks
----------

The clocks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 42 22 22

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk``
     - port ``clk``
     - 666.7 ps in func, 5.0 ns in shift
     - lanes, SRAMs, queue, BIST, synchronizers
   * - ``aclk``
     - divider register, defined on the clock buffer after it
     - 1333.3 ps in func
     - register port
   * - ``aclk_out``
     - output port, ACLK forwarded
     - as ``aclk``
     - the register port's master outside

ACLK is ``clk`` divided by two in ``ttu_clock_reset``. A toggle register drives
a clock buffer wrapper, on whose output the generated clock ``aclk`` is
defined, and then the test clock mux. The mux selects ``clk`` when
``test_mode`` is 1. The muxed clock runs the register port and leaves the
block through a buffer as ``aclk_out``, so the master is timed against the
clock that the port uses. Paths between ``clk`` and ``aclk`` are synchronous
and are timed as such, with the tightest pair of edges one ``clk`` period
apart.

The divider toggles on every ``clk`` edge except while ``divider_hold`` is set,
which loads 0. ``divider_hold`` is set while all four stages of a shift
register fed by the synchronized AXI reset are 1. ACLK therefore runs through
a core reset and stops low during an AXI reset (section 8).

7.2 Clock gates
---------------

Clock gates are per lane and per SRAM bank, as listed below. Each is an
integrated clock gate of the kit behind ``ttu_clock_gate``, with ``scan_en`` on
its test enable.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Gate
     - Count
     - Enable
   * - lane gate
     - 2
     - any registered stage valid bit of the lane, or the lane's reset
   * - SRAM gate
     - 20
     - the macro's chip enable (lookup, executor or BIST access)

The reset term forces each lane gate open while the core is in reset, so that
the reset reaches the registers behind it.

7.3 Modes
---------

Two modes are signed off, as listed below. BIST is part of the func mode.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` at 1.5 GHz, ``aclk`` and ``aclk_out`` at 750 MHz
   * - shift
     - 1
     - free
     - ``clk`` at 200 MHz, which the test clock mux also feeds to the ACLK
       domain and ``aclk_out``

In func, case analysis holds ``test_mode`` and ``scan_en`` at 0, and the
layout's constraints keep ``test_mode`` at 0. The read bypass muxes then pass
the macros' data and the observe registers load 0, so neither the bypass legs
nor the observe registers' inputs are timed at 1.5 GHz (section 7.5).

In shift only ``test_mode`` is held by case analysis. ``scan_en`` stays free, so
both the shift paths and the capture paths are timed at 200 MHz, including
the paths between the ACLK domain and the core, the bypass legs and the
observe registers. The SRAMs' chip enables are low while ``scan_en`` is 1.
Capture mode, in which the block runs its function with ``test_mode`` at 1
and ``scan_en`` at 0, falls under the shift mode's timing, and reads the
macros while the bypass registers are 0 (section 7.5.2).

7.4 Scan
--------

Scan is full except for the ACLK divider register. Every other flip-flop, the
register port's and the test logic's of section 7.5 included, is replaced by a
scan flip-flop after the floorplan. The divider register starts the ACLK tree
and is clocked at the root of the clock tree, ahead of the balanced branches.
As a scan flip-flop it would take ``scan_en`` and become a port register,
clocked far ahead of the mean clock arrival in shift mode, and in test mode
the test clock mux takes its output off the register port's clock. It
therefore keeps a flip-flop without a scan input and is on no chain. The kit
has no scan flip-flop with a reset pin, so every reset in the design is
synchronous.

The 8,076 scan flip-flops form 16 chains, from ``scan_in[15:0]`` to
``scan_out[15:0]``, balanced to within one flip-flop: 4 chains hold 504 and
12 hold 505. One load takes 505 cycles, or 2.525 us at 200 MHz. Each scan
output is the tail of its chain AND ``test_mode``, through an AND2 cell that
the first stitch puts in ahead of the output's port buffer, so the outputs
stay at 0 in functional operation, as the RTL's ``scan_out`` is. The chains
are stitched by location after global placement and stitched again once the
clock tree stands. The second stitch orders the flip-flops by the centre of
their clock leaf and then by their position within it, so that a link joins
flip-flops of one leaf where it can and needs no hold cells. Each chain starts
and ends at the flip-flops nearest its pins. No chain starts or ends on a
register port flip-flop, because ACLK reaches those later than the core
clock from which the scan pins are timed, by more than hold padding at one
pin can take. No chain ends on the first stage of a synchronizer.

In func, case analysis holds ``scan_en`` at 0, so no flip-flop selects its
scan input. The kit's scan flip-flops still carry a setup check at the scan
input with no condition, which would time each scan input against the
1.5 GHz clock. The func constraints therefore drop the setup check from
``scan_in`` and keep its hold check, and the shift mode times these paths at
the test pins' 530 ps budget. The exception is true only while ``scan_in``
reaches scan inputs alone and ``scan_en`` drives the scan enable of every scan
flip-flop. The scan shift simulation checks both on the final netlist
(section 12.2).

The routed repair pads each scan input for hold at its first flip-flop and
checks it at the slow and the fast corner. In shift mode the test clock mux
feeds ``clk`` to the register port's tree without the divider, so the
register port's flip-flops are clocked earlier than in func. The routed
repair therefore also pads each chain link that misses hold under the shift
constraints.

7.5 Memory test logic
---------------------

The stuck-at patterns of release 1.3 reach 80.75% test coverage of the
collapsed faults, against an aim of 98% (stuck-at scan tests document,
section 5). The faults left lie around the 20 SRAMs. They are in logic that
only an SRAM's address, enable or write-data pins would show, or in logic
that only the read data control, and the read data are unknown in a scan
capture. Each SRAM wrapper therefore holds test logic that acts only while
``test_mode`` is 1. Its parts are listed below, with their count in each
wrapper and in the block.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Part
     - Instance or register
     - 256x128
     - 2048x39
     - Block
   * - bypass register
     - ``bypass_enable``
     - 1
     - 1
     - 20
   * - bypass inverter
     - ``u_bypass_inverter``
     - 1
     - 1
     - 20
   * - lookup mux
     - ``g_bit[b].g_lookup.u_lookup_mux``
     - 128 (filter banks), 0 (table subtables)
     - 39
     - 1,180
   * - update mux
     - ``g_bit[b].u_update_mux``
     - 128
     - 0
     - 2,048
   * - observe registers
     - ``observe[3:0]``
     - 4
     - 4
     - 80
   * - collar group registers
     - ``group_fail``
     - 8
     - 3
     - 140

The outline, the pins, the macro places and the power grid of sections 9 and
10 stay as they are, and the layout is rebuilt from synthesis.

7.5.1 Read bypass
~~~~~~~~~~~~~~~~~

Each branch of a macro's read data has a mux of its own. The branches are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 16 20 36

   * - Wrapper
     - Branch
     - Mux
     - Loads of the mux output
   * - 256x128, filter banks
     - lookup
     - ``u_lookup_mux``
     - counter select and pass decision, collar
   * - 256x128, filter banks
     - update engine
     - ``u_update_mux``
     - executor's filter row registers, collar
   * - 256x128, table subtables
     - lookup
     - none (section 7.5.8)
     - compares, collar, from the macro's ``rd_out``
   * - 256x128, table subtables
     - update engine
     - ``u_update_mux``
     - executor's bucket row registers, collar
   * - 2048x39, action banks
     - lookup
     - ``u_lookup_mux``
     - action select, collar

Every mux is an instance of the kit's AO22x2_ASAP7_75t_L, one a branch and
bit, whose output is ``Y = A1 & A2 | B1 & B2``, with the pins listed below.
The two muxes of one bit have the same inputs, so synthesis would join them
into one and hang both branches on it again. The instances are therefore
kept through synthesis. Layout may resize them or change their flavour.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Pin
     - Net
   * - A1
     - the macro's ``rd_out`` bit
   * - A2
     - ``bypass_n``
   * - B1
     - the wrapper's write data bit
   * - B2
     - ``bypass``
   * - Y
     - the branch's read data bit

With ``bypass`` at 0 the muxes pass the macro's data. With ``bypass`` at 1
each branch takes the wrapper's write data, which are the update data while
``update_enable`` is 1 and the BIST data bit otherwise. Both come only from
registers, so a bypassed read closes no loop through the lookup logic or the
update engine. The mux of a lookup branch drives only its own logic and the
collar, and the long wires to the update engine hang on the update mux
(section 7.5.7).

7.5.2 Bypass register
~~~~~~~~~~~~~~~~~~~~~

``bypass`` is ``test_mode`` AND the wrapper's bypass register
``bypass_enable``, and ``bypass_n`` is its complement from
``u_bypass_inverter``. The bypass register is a plain register on ``clk``.
The lane's copy of the core reset clears it, and otherwise it holds its
value, so only a scan load sets it. Synthesis removes registers that are
constant from reset, so it carries a keep attribute.

``test_mode`` alone cannot select the bypass. In capture mode the block runs
its function with ``test_mode`` at 1, ``scan_en`` at 0 and ``clk`` at the scan
period, which the test clock mux also feeds to the register port. The
testbench's case of it in ``+test=regs`` inserts a rule and expects lookups
to hit, which needs the macros' data. After a reset and without a scan load
the bypass registers are 0, so capture mode reads the macros as func does.

7.5.3 Observe registers
~~~~~~~~~~~~~~~~~~~~~~~

Four observe registers in each wrapper, on ``clk`` and on the scan chains,
take the macro's inputs, as listed below. The address is the macro's
``addr_in`` after the access select.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Register
     - 256x128
     - 2048x39
   * - ``observe[0]``
     - ``test_mode`` AND the XOR of address[3:0]
     - ``test_mode`` AND the XOR of address[4:0]
   * - ``observe[1]``
     - ``test_mode`` AND the XOR of address[7:4]
     - ``test_mode`` AND the XOR of address[10:5]
   * - ``observe[2]``
     - ``test_mode`` AND ``access``
     - ``test_mode`` AND ``access``
   * - ``observe[3]``
     - ``test_mode`` AND ``write`` (``we_in``)
     - ``test_mode`` AND ``write`` (``we_in``)

Every input is ANDed with ``test_mode``, so in func each observe register
loads 0 and no functional path ends at one. The registers drive nothing and
carry a keep attribute through synthesis.

A fault that flips an even number of one tree's inputs leaves its parity
unchanged. The address is therefore split into two trees, so that a fault
that flips one bit in each half is still seen. ``access`` drives both
``ce_in`` and the clock gate's enable, and is tapped once, because an XOR of
two taps of one net is 0 and synthesis removes it (design review, R18). The
write data are not tapped. With the bypass set, each write data bit already
reaches both of its muxes (the lookup mux alone in a 2048x39 wrapper), and
through them the logic behind the branches.

7.5.4 BIST collar
~~~~~~~~~~~~~~~~~

The collar compares the mux outputs with the expected value, both branches
in a 256x128 wrapper and the lookup branch in a 2048x39 wrapper. Each branch
is compared in groups, four of 32 bits in a 256x128 wrapper and three of 13
bits in a 2048x39 wrapper. Each group's mismatch, qualified by the registered
check request, is registered in ``group_fail``, which the reset clears. The
sticky ``bist_fail`` is set from the OR of ``group_fail``, one cycle later
than in release 1.3. The BIST still signals done four cycles after the last
read, so every flag is set before done (section 6).

The group registers cut the OR of release 1.3, over 128 (39) inputs, to 32
(13) inputs, so that the fail flag path takes the mux delay (section 7.5.7).

7.5.5 ACLK divider
~~~~~~~~~~~~~~~~~~

The ACLK divider register stays off the chains, for the reason given in
section 7.4. Its faults, and those of the logic that leads only into it, stay
in the off_chain class of the stuck-at scan tests document, section 2.

7.5.6 Fault accounting
~~~~~~~~~~~~~~~~~~~~~~

Each mux carries 8 collapsed faults of its 10 pin faults, because A1 and A2
stuck at 0 are one fault, as are B1 and B2 stuck at 0. In a scan capture with
the bypass set, A2 is 0 and B2 is 1, and the faults of one mux fall into the
groups listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Faults
     - Count
     - In a scan capture
     - Detected by
   * - A1/0 (= A2/0), A1/1, B2/1
     - 3
     - no effect, blocked by the test-mode pin values and the bypass
     - the March test in func, through the collar (BIST class)
   * - A2/1
     - 1
     - lets the macro's unknown data through
     - a pattern that writes a word, reads it and then bypasses another
       value
   * - B1/0 (= B2/0), B1/1, Y/0, Y/1
     - 4
     - testable
     - patterns of one capture

The block holds 8 x 128 lookup muxes in the filter banks, 4 x 39 in the
action banks and 16 x 128 update muxes, 3,228 in all, since the table
subtables' lookup branches have none (section 7.5.8). Their faults are listed
below, with their share of the collapsed faults of the final netlist, whose
count the stuck-at scan tests document gives.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Faults
     - Count
     - Share of 224,655
   * - every mux fault
     - 8 x 3,228 = 25,824
     - 11.5%
   * - BIST class
     - 3 x 3,228 = 9,684
     - 4.3%
   * - A2/1, select faults
     - 3,228
     - 1.4%
   * - testable in a capture
     - 4 x 3,228 = 12,912
     - 5.7%

Counted as undetected, the BIST class and the select faults together (12,912
faults, 5.7%) would hold the test coverage to about 94% at best, and the
select faults alone take 70% of the 2% that the aim leaves. Each
group is therefore counted by a rule of its own. The BIST class counts as
detected only where a fault injection into the BIST run on the final netlist
catches every fault of a sample drawn from it at random, and the coverage
report gives the test coverage with the class counted as detected and with it
counted as undetected. A select fault counts as detected only where a pattern
that writes a word, reads it and bypasses another value detects it. The
scan patterns check of section 12.2 runs the injection.

7.5.7 Timing budget
~~~~~~~~~~~~~~~~~~~

The lookup branches of the filter and table macros start the E3 and E4 paths
of section 11. The macro's ``rd_out`` delay is flat with load, so in release
1.3 each branch cost only wire. Behind a mux the branch loads the mux, so each
branch is budgeted on its own, as listed below. The figures are at SS with a
late derate of 5%. Release 1.3's slack is that of the worst endpoint of each
branch in the sign-off layout of run 33. The mux delay is that of
AO22x2_ASAP7_75t_SL in the kit's SS Liberty, pin A1 to Y at a 10 ps input
slew, times 1.05, and the expected slack is the difference.

.. list-table::
   :header-rows: 1
   :widths: 14 26 11 19 10 20

   * - Branch
     - Endpoints
     - Release 1.3 slack
     - Mux load
     - Mux delay
     - Expected slack
   * - filter, lookup
     - counter select and pass decision to the bucket enables and their
       clock gates (E3)
     - +15.4 ps
     - 1.44 fF, one logic input and one collar input
     - 24.4 ps
     - -9.0 ps
   * - table, lookup
     - compares and priority to the action bank address, enable and
       selected register (E4)
     - +13.5 ps
     - 1.44 fF
     - 24.4 ps
     - -10.9 ps
   * - action, lookup
     - action register in the resolve stage
     - +136.4 ps
     - 1.44 fF
     - 24.4 ps
     - +112.0 ps
   * - filter, update engine
     - filter row registers
     - +117.2 ps
     - 11.52 fF, the wire to the update engine (the ``rd_out`` nets
       carried 9 to 22 fF of wire in run 33)
     - 45.4 ps
     - +71.8 ps
   * - table, update engine
     - bucket row registers
     - +20.5 ps
     - 11.52 fF
     - 45.4 ps
     - -24.9 ps
   * - collar, each SRAM
     - fail flag, now the group registers
     - +15.5 to +20.9 ps
     - 1.44 fF
     - 24.4 ps
     - met, since the group registers cut the 128-input (39-input) OR to
       32 (13) inputs

The figures leave out that a mux placed near the macro takes the branch's
wire off ``rd_out``, whose own delay is flat with load, and that repair may
resize the mux. The trial placements decide.

A lookup branch keeps its mux only where a trial placement shows every E3
and E4 endpoint at 0 ps or better at SS, with the uncertainty, OCV and SRAM
derate of section 11. Where a branch cannot keep its mux, its read data stay
direct and patterns of several captures aim at the logic behind it. Timing
is a target of this specification and the coverage aim is not, so where the
two meet on a lookup branch, timing holds.

7.5.8 Trial layouts
~~~~~~~~~~~~~~~~~~~

The muxes were judged on trial layouts built from synthesis, as listed below
(run records 35 to 38). Figures are the worst setup slack at SS.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - Run
     - Form
     - Table lookup, cycle 4
     - Outcome
   * - 35
     - kit-cell AO22 on every branch
     - -29.2 ps placed, -13.8 ps after the tree, +6.7 ps routed
     - met only with the action banks clocked 57 ps late, skew 75.7 ps
   * - 36
     - lookup mux written as ``?:``, form chosen by synthesis
     - -24.8 ps after the tree (filter lookup -29.8 ps)
     - not kept
   * - 37
     - run 35 with SRAM clock moves held inside the skew window
     - -14.9 ps routed
     - not kept
   * - 38
     - kit-cell AO22 on every branch but the table lookup
     - +16.0 ps routed (no mux)
     - kept

The filter lookup, action lookup and both update-engine branches met with
their muxes in every routed trial. The table subtables' lookup branches
therefore stay direct. Their compares, the in-table priority and the logic
behind them see the macro's data, and are reached only by patterns that
write a word and read it back (stuck-at scan tests document, section 3.7).

8 Resets
========

8.1 Structure
-------------

Two reset inputs are used, both active low and asynchronous at the pins.
``rst_n`` resets the core and ``s_axi_aresetn`` the register port. Each passes a
two-stage synchronizer of plain flip-flops on ``clk`` and becomes the
active-high ``core_reset`` or ``axi_reset``. Each lane takes its own
registered copy of ``core_reset``.

The register port is reset by ``port_reset``, a ``clk``-domain register set by
``axi_reset`` and held for 4 ``clk`` cycles after ``divider_hold`` falls, so it
is still asserted on the first two ACLK edges after ACLK restarts. It changes
only at ``clk`` edges on which ACLK falls, or while the divider is held, so
that the register port takes a new value of it at the following ACLK edge. At
an edge on which ACLK rises the hardware would take its old value, and a
zero-delay simulation, in which ACLK follows its divider by a delta, its new
one. ``aclk_phase``, a register on the balanced tree that toggles with the
divider, marks those edges, since the divider's own output is a clock net.

``port_quiet``, a ``clk``-domain register loaded at the same edges as
``port_reset``, is set when a port reset meets a core reset and falls with
``port_reset``. While it is set, the register port's five handshake outputs
and the default action that it passes to the lanes are held at 0. In an AXI
reset alone it stays 0. At power-up the divider can be held from the first
``clk`` edge, so the register port's registers take their reset only at the
first two ACLK edges after the restart, and ``port_quiet`` holds what they
drive at their reset values until then. The outputs' path from ``port_quiet``
carries no setup check (section 11).

The register port's registers that carry requests into the core (command
push, BIST start, error clear) are also reset by ``core_reset``, which they
see because ACLK runs during a core reset. The core-side registers that
detect those requests are reset by ``core_reset`` or ``port_reset``. A
crossing between the two domains is thus cleared on both sides by either
reset.

What each reset alone does at the ports and registers is given in Interface,
section 9.

8.2 Minimum lengths
-------------------

Each reset input must stay low for at least the length given below, with
``clk`` running.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Reset
     - Minimum
     - What the length must cover
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - 2 synchronizer cycles, 1 cycle for the lane's registered copy, 1
       cycle for a lane gate to open, and two ACLK edges (4 cycles) for the
       register port's request registers
   * - ``s_axi_aresetn`` alone
     - 16 ``clk`` cycles
     - 2 synchronizer cycles and 4 shift register cycles before ACLK stops,
       which give the register port one or two ACLK edges in reset before the
       stop, by the divider's phase, and two more after the restart from
       ``port_reset``
   * - both, at power-up
     - 16 ``clk`` cycles, together
     - for the core, as for ``rst_n`` alone; for the register port, 2
       synchronizer cycles, 4 shift register cycles and 1 cycle in which
       ``port_reset`` and ``port_quiet`` are set, 7 cycles in all

The longest of these sums is 8 cycles, and 16 gives twice that. The testbench
applies each reset alone, and both together, at exactly 16 cycles.

8.3 Power-up
------------

At power-up both resets must be asserted together, for at least 16 ``clk``
cycles with ``clk`` running, and they may be released in either order. The
divider and the register port reach a known state only through the AXI
reset, and the core only through the core reset. A crossing request register
left unknown by one reset alone could start a command or a BIST run once the
other reset ends.

At power-up the divider may make a few edges before the shift register is
full, and is then held. Counting ``clk`` edges from the start of the
power-up reset, ACLK is low from edge 7 at the latest until it restarts at
``clk`` edge 4 after ``s_axi_aresetn`` rises, in either order of release, and
``port_reset`` and ``port_quiet`` are set by edge 7. The
register port's registers, the request toggles towards the core included,
take their reset values at the first two ACLK edges after the restart.
Until then ``port_quiet`` holds the five handshake outputs and the default
action at 0, and the core ignores the request toggles while ``port_reset``
is set, so no power-up value reaches the master or the core. From the
restart the edges are those of an AXI reset alone (Interface, section 9.2).
In four-state simulation ACLK and the handshake outputs are known from edge
7 on.

After the core reset ends, the clear sequence runs for 256 cycles before
STATUS.ready is set.

9 Floorplan
===========

9.1 Core size
-------------

The core is a rectangle with width 1.2 times its height at 62% utilization,
counting cells, taps and macros over the core. The macro area follows from the
kit's abstracts, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 30

   * - Macro
     - Size
     - Count
     - Area
   * - fakeram_256x128
     - 16.72 x 84.0 um
     - 16
     - 16 x 1,404.5 = 22,472 um2
   * - fakeram7_2048x39
     - 20.33 x 166.6 um
     - 4
     - 4 x 3,387.0 = 13,548 um2
   * - total
     -
     - 20
     - 36,020 um2

Synthesis gives 33,823 standard cells besides the macros, 7,827 of them
registers, and sign-off counts 33,803 logic cells. That is under half of the
75,000 cells planned. The block holds the whole function at full size, with
two lanes and 20 macros, and no logic is added to reach a size. By the
Liberty areas, the cells take about 4,100 um2 besides the 36,020 um2 of
macros.

The floorplan script sizes the core from the synthesized netlist. It reads
the cell areas from the LEF abstracts and counts each flip-flop at the area of
its scan twin, because scan replaces all of them but the ACLK divider register
after the floorplan (section 7.4). The taps depend on the outline, so the
outline is solved twice. The figures of the built design are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - cells, LEF areas
     - 4,693.5 um2
   * - cells at their scan twins' area
     - 5,264.1 um2
   * - taps, as the script counts them (874 rows, 6 a row)
     - 5,244 x 0.029 = 152.9 um2
   * - core area at 62%
     - (5,264.1 + 36,019.6 + 152.9) / 0.62 = 66,833 um2
   * - core, rounded to 874 rows of 0.27 um and to 0.054 um sites
     - 283.176 x 235.980 um = 66,824 um2
   * - margin from core to die
     - 4.32 um on each side
   * - die
     - 291.816 x 244.620 um

The layout of run 41 holds 5,750 taps, more than the script counts, because
the macros and their halos cut the 874 rows into 5,126 segments and each
segment holds at least one tap. The tap step places 872 taps on its pattern
in the segments long enough for it and one in 4,620 of the 4,626 shorter
segments, and the floorplan script places 258 in the segments that the step
leaves bare. The taps take 167.7 um2, so the core is about 0.05% smaller
than 62% requires.

The macro rows stand on the north and south core edges, so past a row M2 and
M4 run only in the margin between core and die. At 2.16 um the wires of the
south-edge pins overflowed that margin at the pair channels' mouths, so the
margin was widened to 4.32 um with the core unchanged.

Taps, the clock tree and the hold cells raise the routed layout's
utilization above the placed one. Both figures of each run are given in the
run table in runs/.

The outline is frozen on these figures at RTL freeze. A later change of the
RTL needs a reason from a report, a review or a failing test.

The RTL has grown since, by the memory test logic of release 1.4 above all,
and the outline has not, since the die area is a fixed goal. The current
figures of run 50 are listed below. The floorplan check holds the
utilization of the placed scan netlist to 62% within one point, and 63.1% is
a miss, listed in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - synthesized cells
     - 41,003, 8,077 of them registers
   * - utilization, placed scan netlist, cells of the scan stage
     - 63.1%
   * - utilization, placed, every cell
     - 64.5%
   * - utilization, routed
     - 65%, by the layout tool's report

9.2 Macro placement
-------------------

Data flows from west to east, so each lane is a row of macros in pipeline
order. Lane 0's row is flush with the north core edge and lane 1's with the
south edge. A row holds four facing pairs of 256x128 macros, in the order
filter single, table single, filter double, table double. Each pair's pin
edges face a shared channel that holds the pair's counter select or
compares, the executor's write registers and the BIST collars.

A 256x128 macro has all its pins on one edge, with the read data on the
lowest 37 um and the address, enable and clock in the top 6 um. The
orientations follow from this, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - Pair
     - Lane 0
     - Lane 1
     - Effect
   * - filter pairs
     - FN and N
     - S and FS
     - read data at the side facing the band between the rows
   * - table pairs
     - S and FS
     - FN and N
     - enables next to the filter's read data, read data next to the action
       address pins

The pass decision then travels about 45 um along the row, and the compare
result leaves the table at the edge nearest its action bank.

The four action banks are 166.6 um tall and do not fit in a lane row. They
stand east of the rows in two facing pairs. Each pair holds a lane 0 bank in
FN, flush with the north edge and with its pins to the east, and a lane 1 bank
in FS, flush with the south edge and with its pins to the west. The address
pins are at the top of the lane 0 banks and at the bottom of the lane 1 banks,
next to their own lane's row.

Each action pair holds the banks of one key type. The single-type banks form
the western pair and the double-type banks the eastern pair. The compare
result of the table single pair then runs about 130 um to its bank's channel,
within the 150 um of section 11, where the eastern pair would need about
175 um.

9.3 Regions and channels
------------------------

The regions between and beside the macros are listed below, with the basis of
each size. The sizes are those of the built floorplan, and together they take
the whole core that the macros leave. The cell areas under the basis are
planning estimates. The spare cells stand on a grid over these regions
(section 14.3).

.. list-table::
   :header-rows: 1
   :widths: 22 18 28 32

   * - Region
     - Size
     - Holds
     - Basis
   * - pair channel
     - 9 um x 84 um, 8 in all
     - access selects, executor write registers, BIST collars, counter
       select or compares
     - about 320 um2 of cells, or 6.1 um at 62%, and room for 532 M4 pin
       connections and the hold buffers of the executor legs
   * - action channel
     - 6 um x 235.98 um, 2 in all
     - pin access of two banks only
     - the action wrappers stand in the bays. The two banks face each other
       over the middle 97.2 um, and at each end the channel runs beside one
       bank and a bay
   * - bays
     - 20.33 um x 69.4 um, 4 in all
     - action wrappers and action registers
     - the column under a lane 0 bank and above a lane 1 bank,
       235.98 - 166.6 = 69.4 um
   * - band between the rows
     - 169.76 um x 67.98 um
     - input registers, keys and hashing of both lanes at its west end;
       header delay lines, queue, executors, BIST sequencer, register port
     - 235.98 - 2 x 84 = 67.98 um, west of the action banks
   * - east strip
     - 20.10 um x 235.98 um
     - edit output registers of both lanes
     - the width that the macros leave, for 658 output flip-flops and their
       last select, about 350 um2

9.4 Stack width
---------------

The planned stack from west to east, with a 20 um strip for the input
registers and a 15 um east strip, is 20 + 4 x 42.44 + 2 x 46.66 + 15 =
298.08 um wide, where a 256x128 pair is 2 x 16.72 + 9 = 42.44 um and an action
pair 2 x 20.33 + 6 = 46.66 um. The core is 283.18 um wide, so the stack does
not fit.

The input registers therefore stand at the west end of the band between the
rows, where both lanes' west pins lie, and the first filter pairs stand
against the west edge. The east strip takes the width that remains,
283.18 - 4 x 42.44 - 2 x 46.66 = 20.10 um. The stack's spans, in core
coordinates from the west edge, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Span
     - From
     - To
   * - filter single pair
     - 0.00 um
     - 42.44 um
   * - table single pair
     - 42.44 um
     - 84.88 um
   * - filter double pair
     - 84.88 um
     - 127.32 um
   * - table double pair
     - 127.32 um
     - 169.76 um
   * - action pair, single type
     - 169.76 um
     - 216.42 um
   * - action pair, double type
     - 216.42 um
     - 263.08 um
   * - east strip
     - 263.08 um
     - 283.18 um

9.5 Taps and blockages
----------------------

Rows shorter than 14 um beside a macro get no tap from the stock tap step, and
every pair channel is such a row. The floorplan script places a tap in every
channel row, and the floorplan check counts them. The taps stand at most
25 um apart, within the kit's 30 um rule. Rows keep 1.08 um from a macro's
sides and 0.54 um from its top and bottom. Each pair channel's mouth gets a
soft blockage 6 um deep, reaching 2 um beyond the channel on either side, so
that the placer does not crowd it.

9.6 Pins
--------

Pins are placed by script from the port names, spread evenly along their span
of an edge, with the layers taken in turn. The spans are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Ports
     - Layers
     - Span
   * - lane 0 parser, ``prs0_*``
     - M4, M6
     - west edge, north half of the band between the rows
   * - lane 1 parser, ``prs1_*``
     - M4, M6
     - west edge, south half of the band between the rows
   * - lane 0 downstream, ``dn0_*``
     - M4, M6
     - east edge, from the die's middle to 4 um short of the core's north
       edge
   * - lane 1 downstream, ``dn1_*``
     - M4, M6
     - east edge, from 4 um above the core's south edge to the die's middle
   * - register port, ``aclk_out``, ``rst_n``
     - M5, M7
     - south edge, west of ``clk``
   * - ``clk``
     - M7
     - south edge, at its middle
   * - test pins
     - M5, M7
     - south edge, east of ``clk``

The west pins lie between the rows, because the input registers stand there
(section 9.4). The span is 235.98 - 2 x (84 + 0.54) = 66.9 um long and holds
598 pins, one every 0.11 um, so each of M4 and M6 carries a pin every 0.22 um.
Every west port starts with ``prs`` and every east port with ``dn``. The
parser inputs number 2 x 298 = 596.

Every input and output has a buffer of its own, which repair keeps, with three
exceptions: ``clk`` feeds the clock tree, ``aclk_out`` is driven by the clock
buffer wrapper of the RTL, and each scan output keeps the buffer from synthesis,
which the stitch connects to the last flip-flop of its chain. Every other port
buffer is placed just inside the core beside its pin and held there through
global placement. The registers that a parser input feeds directly are held
beside its buffer as well, because the input leaves 211 ps from its pin to its
register (section 11), too little for a wire across the core. Their fan-out
then has the whole cycle.

10 Power and IR drop
====================

10.1 Power
----------

The peak load is the power-virus workload (section 12.1). The planning estimate
and the figures of the first full sign-off run, recorded in runs/, are listed
below, at 0.7 V. Every figure of the estimate is an estimate, and the SRAM
figures of both columns rest on the macros' typical-only models, so they are
estimates too.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Load
     - Estimate
     - Sign-off run
   * - 16 fakeram_256x128, all read every cycle, at 6 mW
     - 96 mW
     -
   * - 4 fakeram7_2048x39 at 9 mW (two are read, all are counted)
     - 36 mW
     -
   * - SRAM Liberty power, which sign-off adds (20 x about 2 mW)
     - 40 mW
     -
   * - SRAMs in all
     - 172 mW
     - 198.9 mW
   * - logic and clock tree at full activity (1.6 uW a cell over 75,000)
     - 120 mW
     - 39.9 mW
   * - total
     - 292 mW
     - 238.8 mW
   * - current
     - 417 mA
     - 341 mA
   * - current a bump, 15 a rail
     - 27.8 mA
     - 22.7 mA

The logic takes a third of the estimate, because the block has under half the
planned cells. The IR drop budget below keeps the estimate, 27.8 mA a bump,
which covers the sign-off run's current with 22% to spare.

10.2 Bump map
-------------

The bumps form one array on a 50 um pitch over the block, with VDD and VSS
alternating in both directions. Each bump has a 16 um square pad that feeds
the M9 straps beneath it. The array is centred on the die, which shares its
centre with the core, with the die's width and height over the pitch, rounded,
as the number of columns and rows. The bump in column i and row j, counted
from the south-west bump, is VDD when i + j is even and VSS when it is odd, so
the south-west bump is VDD.

The die of 291.816 x 244.620 um gives 6 columns and 5 rows, with every pad
wholly inside the core. Their centres, in die coordinates as the DEF and
sign-off give them, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Axis
     - Bump centres
   * - x, columns 0 to 5
     - 20.91, 70.91, 120.91, 170.91, 220.91, 270.91 um
   * - y, rows 0 to 4
     - 22.31, 72.31, 122.31, 172.31, 222.31 um

That is 30 bumps, 15 on each rail. Bumps of the same rail are 70.7 um apart
on the diagonals. The west corner bumps are VDD and the east ones VSS, so the
east core corners are about 69 um from the nearest VDD bump and the west core
corners the same distance from the nearest VSS bump. The IR maps are read
there first. A reading with each rail on its own 50 um array is easier to
meet, so a grid that meets this map meets both.

The sign-off sources are feed points on the M9 straps of the bump's own net
under each pad, 4 um apart along each strap. scripts/bump_sources.py
generates them from the power grid's DEF and the floorplan settings.

10.3 IR drop shares
-------------------

The limit is 3% of the supply at 1.25 times the virus power. Static drop is
linear in current, so the limit at the virus power itself is 3% / 1.25 = 2.4%,
or 16.8 mV at 0.7 V, on each rail. The block is signed off flat, so the whole
limit is its own. The drop is shared out as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 52

   * - Part
     - Share
     - Drop
     - What the share requires
   * - bump spreading on M9 and M8
     - 1.4%
     - 9.8 mV
     - each rail's straps cover at least 17% of M9 and of M8
   * - straps on M7 to M5, vias V5 to V8
     - 0.6%
     - 4.2 mV
     - at most about 1 mA through each crossing of an M8 strap with an M7
       strap of its rail, and 8 cuts or more at each via level there
   * - M1 and M2 rails, vias V1 to V4
     - 0.4%
     - 2.8 mV
     - each rail's M5 straps at most 5.4 um apart
   * - total
     - 2.4%
     - 16.8 mV
     -

The spreading share is the largest, because the whole 27.8 mA of a bump
passes through the straps near its pad, and bumps of one rail are 70.7 um
apart. A disc of radius b = 37.7 um (one bump's share of the 66,824 um2 core)
fed at a pad of equivalent radius a = 9.0 um drops
I x R / (2 pi) x (ln(b/a) - 0.48) = 4.2 mA x R, where R is the mesh's
resistance per square for one rail. A drop of 9.8 mV allows R = 2.33 ohm, or
17% of each layer on each rail at 0.4 ohm a square. The grid has 1.6 um straps
of each rail every 5.44 um on M8 and M9, 29% of each layer, which gives
1.36 ohm and 5.7 mV. Both layers carry only power, so the coverage costs no
signal tracks.

The rail share follows from a rail segment of length L between two M5 straps
of its rail, fed from both ends. At twice the average current density
(6.7 uA per um of rail), the M1 and M2 rails in parallel (28 ohm/um) drop
J r L^2 / 8, and the single-cut stack V2 to V4 (46 ohm) drops J L R. The grid
has each rail's M5 straps every 4.32 um, which gives 0.4 mV and 1.3 mV. The
strap share covers the short M7 runs between M8 straps and the three via
levels at each crossing. At 1 mA a crossing, 8 cuts of 8.2 to 11.8 ohm drop
1.0 to 1.5 mV a level.

The hot spots are the SRAM rows, which draw about 1.5 times the average
density, and the west end of the band between the rows, where 596 inputs
toggle every cycle. They are cleared with added straps and vias and by
spreading clock buffers, without losing timing.

The first full sign-off run, recorded in runs/, gives a static drop of 1.57%
(11.0 mV) at the virus power, against the limit of 2.4%. The sign-off check
reports the drop of the whole grid, not of each share. Its power rests on the
typical-only SRAM models (section 10.1), so the drop is an estimate to the
same degree.

11 Timing budgets
=================

The period is 666.7 ps at SS, 0.63 V, 100 C, with 20 ps of setup and 8 ps of
hold uncertainty and 5% OCV. The SRAMs have only a typical view, so they carry
a 10% derate, which gives an estimated 240 ps clock-to-output and 55 ps of
setup and hold. The budgets are listed below. The two SRAM paths are
estimates that rest on those figures.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Path
     - Budget
   * - west input to register
     - 666.7 - 435 - 20 = 211 ps, so an input register stands within about
       25 um of its pin
   * - register to ``prsL_bubble_req``
     - 211 ps, from a register at the west edge
   * - register to east output
     - 666.7 - 300 - 20 = 346 ps
   * - register port, in and out
     - 1333.3 - 530 - 20 = 783 ps, against ``aclk``
   * - E3, filter row to bucket enable
     - 240 + select 70 + pass 30 + 45 um of wire 25 + gate setup 50 + skew 30
       + uncertainty 20 = 465 ps, 471 ps with 5% OCV on the logic, 195 ps
       to spare
   * - E4, bucket row to action address
     - 240 + compare 60 + priority 50 + 150 um of wire 75 + SRAM setup 55 +
       skew 30 + uncertainty 20 = 530 ps, 539 ps with 5% OCV on the logic,
       127 ps to spare

The read bypass muxes of section 7.5 start both SRAM paths, and section
7.5.7 budgets them against the slack of release 1.3.

``port_quiet`` (section 8.1) reaches the five handshake outputs of the
register port from a ``clk`` edge on which ACLK falls, which would leave
666.7 - 530 - 20 = 117 ps. The constraints drop the setup check of that
path and keep its hold check: ``port_quiet`` changes only at a ``clk`` edge
at which the five outputs are 0 on both sides, or while the divider is held,
when the next ACLK edge is at least four ``clk`` edges away, or while
``s_axi_aresetn`` is low, when the master takes no transfer. The power-up
check (section 12.2) asserts this at every change of ``port_quiet``.

Both SRAM paths hold only if no hold buffer sits on their lookup legs and the
SRAM clocks are balanced to the registers around them. The clock tree stage
repairs hold with the SRAM address and enable nets held, so the executor and
BIST legs are padded ahead of the select, and it reports every hold cell that
lands on a lookup leg into E3 or E4. The same stage moves an SRAM's clock
where the SRAM's inputs have less setup slack than its outputs. Buffers ahead
of the clock pin of the SRAM's clock gate then delay the SRAM by half the
difference.

Core clock skew must stay within 60 ps over every register and SRAM clock
pin. The ACLK divider register is left out in both modes, because it is
clocked at the root of the tree on purpose and its output goes unused in
shift mode (section 7.4).

SLVT may be at most 25% of cells, and LVT is the default flavour. Placement
frees SLVT only for a second setup repair, on the paths that LVT leaves
missed, and the later repairs may use it. After the routed repair, a Vt
recovery stage swaps SLVT cells back to LVT wherever 20 ps of setup slack
remains. It keeps setup at the slow corner at that margin or no worse than
before, and hold at the fast corner no worse than before. The SLVT share of
each run, before and after recovery, is recorded in runs/.

Placed timing at SS, with scan flip-flops, clock gates, OCV and uncertainty,
must come within 5% of the period (33 ps) before routing starts.

11.1 Port budgets in the layout timer
-------------------------------------

The port budgets count from the mean clock arrival at the registers, which
the constraints name as a reference register (``at_mean_arrival``). The two
timers of the project read an output delay against that register
differently. Sign-off's timer takes the register's late clock arrival for
setup and its early arrival for hold, with no pessimism removed. The layout
timer takes the early arrival for setup and the late one for hold, and
removes the pessimism of the clock path that the launching register shares
with the reference register. On release 1.4's layout it read every core
output 36 ps worse at SS and 23 ps worse at FF than sign-off, which is the
42 ps earlier reference arrival of earlier records less that removal. The
cause lies in the tool. Input delays are read alike by both.

The flow's constraints therefore give each output delay of a core-clock port
against the clock alone, less the reference register's arrival as sign-off
reads it: the late arrival of the slow corner for ``-max`` and the early
arrival of the fast corner for ``-min``, the corners where each check binds.
Every flow stage reads its constraints through this conversion, in both
modes. The final timing and the sign-off command read the constraints
unchanged.

Two differences remain, both on the pessimistic side of the layout timer.
It adds ACLK's source latency, through the divider, to a port delay that has
no reference pin, so the register port's delays keep their reference pin,
and it removes no pessimism along that source path where sign-off's timer
removes up to 21 ps. The register port's paths therefore read 9 to 27 ps
worse in the layout timer in func mode. With one value for ``-max`` and one
for ``-min``, setup at FF and hold at SS read the other corner's arrival,
where the slacks exceed 100 ps. ``make path-classes`` prints the worst path
of each port group in both timers.

12 Verification
===============

12.1 Testbench
--------------

The self-checking testbench drives only the ports and compares every east-port
output, cycle by cycle, with a reference model. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``+test=virus``
     - the power workload, in which both lanes are valid every cycle, every
       filter passes, every bucket bank and one action bank per lane is read,
       the headers toggle and every edit is a double push. It prints
       ``FIGURE lookup_gbps`` and ``FIGURE latency_cycles``.
   * - ``+test=traffic``
     - 80% load with rules inserted, deleted and relocated in the bubbles,
       the completion bound, and counter reads while headers are counted
   * - ``+test=commands``
     - every command and every failed check, with lookups of the affected
       keys in every cycle, and a cmd_error clear swept across a failing
       command
   * - ``+test=ordering``
     - delete followed by lookups, a single command on a fully loaded lane, a
       header after an idle stretch, counter saturation
   * - ``+test=edit``
     - every operation pair for 0, 1, 2 and 3 incoming tags
   * - ``+test=default``
     - default action updates under traffic, tagged misses
   * - ``+test=regs``
     - register map, error responses, overlapping channels, responses held
       by RREADY and BREADY, queue overflow, pushes as the queue leaves
       full
   * - ``+test=bist``
     - BIST started under traffic and with commands queued
   * - ``+test=reset_core``
     - core reset alone, mid-traffic, in each phase of a register write, and
       the register port's state through it
   * - ``+test=reset_axi``
     - AXI reset alone, mid-traffic, in each phase of a register write, and
       with responses held, in both phases of ACLK
   * - ``+test=reset_both``
     - both resets together at the minimum length
   * - ``+test=bist_reset``
     - core reset during a BIST run, BIST start during the clear sequence

``lookup_gbps`` is the delivered lookups per cycle x 672 bits x the clock
frequency, and must reach 1600. ``latency_cycles`` is the measured latency and
must be at most 10. The ordering and progress models run as in section 5.6.

Three checks run beside the cases in every run. From the fourth ``clk`` edge
of a core reset until 10 edges after it, no ``dnL_valid`` may rise. While the
register port is out of reset, ACLK must change at every ``clk`` edge. At
every AXI reset the edges of Interface, section 9.2 are checked one by one,
and ``+test=reset_axi`` measures the edge at which each of the five ready and
valid outputs falls, in both phases of ACLK.

12.2 Own checks
---------------

The sign-off command runs the testbench on the RTL and on the netlists, and
checks equivalence, crossings, timing in both modes, the power grid, IR drop
and the layout. The targets that it does not
measure are checked by the project's own scripts, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Check
     - Input
     - Passes when
   * - core clock skew
     - final layout, func and shift, SS and FF
     - every register and SRAM clock pin but the spares' gets a clock, and
       the skew over them, the ACLK divider register aside, is at most
       60 ps (section 11)
   * - clock-pin slew
     - final layout, func and shift, SS, FF and TT
     - every register and SRAM clock pin but the spares' gets a clock, every
       pin of the clock trees (buffers, clock gates, the test clock mux,
       register and SRAM clock pins) is within the constraints' clock-path
       limit, and every register and SRAM clock pin within 60 ps at TT
   * - SLVT share
     - final layout
     - at most 25% of the standard cells are SLVT
   * - scan shift
     - final netlist, simulated
     - a random pattern passes through every chain, every flip-flop but the
       ACLK divider and the spares is on a chain and no spare is, every
       flip-flop but the spares takes its clock from a net that no tie cell
       drives, ``scan_in`` reaches scan inputs alone, ``scan_en`` drives the
       scan enable of every scan flip-flop but the spares, and every spare's
       scan enable is tied (sections 7.4 and 14.1)
   * - four-state reset
     - RTL, simulated
     - no control output is unknown at any ``clk`` edge from the first after
       both resets rise, with no wait
   * - power-up
     - RTL, simulated from drawn two-state start states
     - from a start of all ones and 120 drawn starts, in each order of
       releasing the resets (40 starts an order): ACLK low and the five
       handshake outputs and the default action 0 from ``clk`` edge 7 of the
       power-up reset, the outputs 0 at every ``clk`` edge up to ACLK edge 3
       after the restart and the ready outputs alone 1 after it, the first
       response a STATUS read at ACLK edge 4, and a command write then
       queued, applied and hit in both lanes. Reset sequences follow: an
       AXI reset alone, a core reset alone, both overlapping and released
       in each order, and a core reset beginning 0 to 8 cycles after
       ``s_axi_aresetn`` rises. At every change of ``port_quiet``,
       ``s_axi_aresetn`` is 0, the divider is held, or the five outputs are
       0 before and after the edge (section 11)
   * - floorplan
     - placed layout
     - the outline as frozen at RTL freeze, utilization 62% within one
       point, keep-outs, soft blockages, a tap in every row, macro order,
       orientation and edge, pin edges and layers, signal routing on M2 to
       M7 only, and 16 complete chains. A miss listed in signoff/pending
       under ``ttu/floorplan/ITEM``, with the figure measured, is reported
       open
   * - views read-back
     - hand-off views
     - every Liberty model and the LEF abstract carry exactly the hand-off
       netlist's signal ports, with their directions, and the supply pins
       VDD and VSS
   * - SDC read-back
     - hand-off netlist, SPEF and SDC of each mode
     - every command reads back without error, every name matches, every
       clock is present, and the timer's setup check finds no unclocked
       register pin, unconstrained endpoint or loop, the findings on spare
       pins aside and counted
   * - crossing order
     - RTL, simulated
     - every bench run passes with the register port taking its ``clk``-domain
       inputs after ACLK, as a zero-delay simulation does, and before it, as
       the hardware does, and ``port_reset`` changes at no ACLK edge
       (section 12.4)
   * - scan patterns
     - final netlist, simulated
     - every stuck-at pattern passes through the chains at gate level, 500
       detected and 50 chain-test faults drawn from the fault list are each
       caught by the pattern that the list names, every fault of a sample
       drawn from the BIST class and injected into a BIST run is caught
       (section 7.5.6), every fault of a spare and no other is unused
       (section 14.6), and the test coverage is at least the bound that the
       run records state
   * - spare reach
     - final layout
     - every logic cell (every instance but the spares, taps, fill, decaps
       and macros) lies within 20 um of a spare of each of the 13 functions,
       measured from centre to centre (section 14.2), every spare has a
       master of the cluster (section 14.1), and the check prints how many
       of each kind it left out

``make signoff`` builds the layout and the hand-off views, runs the sign-off
command and then every own check, each with its own log. The views stage runs
the read-back itself. The target fails at the end, naming each check that
failed, and a check that cannot run counts as failed.

Every own check has a bad-input case under tests/cases, on which it must
fail. CI runs them all but those of the metal-only ECO (section 15). They
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Case
     - Input
     - Check
   * - ``atpg_small``
     - a hand-written netlist with a redundant fault and detectable ones,
       and a list of expected classes with one wrong class
     - pattern generator
   * - ``atpg_bypass``
     - a hand-written netlist of one SRAM with two bypass muxes, one of
       which never has a 1 written, and a list of expected classes with one
       wrong class
     - pattern generator
   * - ``atpg_spares``
     - the netlist of ``atpg_small`` with two spare clusters, which must
       leave the patterns and every other fault's class unchanged and class
       every spare fault as unused, and four copies that must stop the run:
       the clusters without the prefix, once unclocked and once clocked on
       no chain, a spare driving logic, and a spare clock gate on the clock
     - pattern generator
   * - ``bist_injection_blind``
     - a stuck-at on an observe register's input, given as a bist fault
     - BIST injection
   * - ``bist_missed``
     - a report whose bound is met only with the bist class, with one
       sampled fault missed and with none injected
     - scan patterns
   * - ``bist_report_missing``
     - no BIST injection report, a cut one, and one whose counts do not add
       up
     - scan patterns
   * - ``clock_slew_tight``
     - the final layout under a 20 ps clock-path slew limit
     - clock-pin slew
   * - ``coverage_low``
     - a bound above the reached coverage, and a report without its
       coverage line
     - scan patterns
   * - ``coverage_spares``
     - a report with 300 unused faults, one copy without the unused class
       and one that counts them in the test coverage's denominator
     - scan patterns
   * - ``floorplan_bad``
     - a broken floorplan, with one of its misses listed in a pending list
       of the case's own
     - floorplan
   * - ``injection_missed``
     - a fault that the generator proved untestable, listed as detected by
       pattern 1
     - fault injection
   * - ``injection_spare``
     - a fault list with a spare's fault given as detected, and one with a
       logic fault given as unused
     - fault injection, BIST injection
   * - ``mutant_survives``
     - a mutant of the test logic that no pattern can show
     - test logic mutants
   * - ``patterns_flipped``
     - the pattern file with one expected unload bit and one expected
       output bit flipped
     - scan patterns
   * - ``port_power_up``
     - a copy of the RTL whose ``port_quiet`` stays 0, as the register
       port's power-up was in release 1.7
     - four-state reset
   * - ``port_quiet_core_reset``
     - a copy of the RTL whose ``port_quiet`` follows a core reset alone
     - power-up (the ``port_quiet`` assertion)
   * - ``port_reset_order``
     - the register port reset of release 1.2, which changes at ACLK edges
     - crossing order
   * - ``power_up_random``
     - a copy of the RTL whose handshake outputs and default action
       ``port_quiet`` does not gate
     - power-up
   * - ``route_violations``
     - a router DRC report with three violations, a missing report and one
       in a changed format
     - final stage
   * - ``scan_broken``
     - the final netlist with one scan input left open (``si_open``), one
       scan enable tied low (``se_held``), ``scan_in[0]`` also driving a
       logic gate (``si_logic``), a spare and a plain scan flip-flop on no
       chain with every input tied low, of which only the plain one may fail
       (``unchained``), one flip-flop's clock pin tied low
       (``clock_tied``), a spare scan flip-flop with its scan enable open
       (``spare_se_open``), or the ``test_mode`` input of scan output 0's
       gate tied low (``output_gate_closed``); the ECO's netlists of
       section 15.5 only where ``ECO_EDITS`` names an edit table
     - scan shift
   * - ``sdc_unclocked_flop``
     - the hand-off netlist with a spare and a plain flip-flop, each with
       its clock and data tied low, of which only the plain one may fail
     - SDC read-back
   * - ``sdc_unmatched``
     - the hand-off constraints with a port renamed and the clock
       ``aclk_out`` dropped
     - SDC read-back
   * - ``skew_late_sram``
     - the final layout with one SRAM clocked late
     - core clock skew
   * - ``skew_unclocked_flop``
     - the final layout with a spare and a plain flip-flop, each with its
       clock tied low, of which only the plain one may fail
     - core clock skew
   * - ``slew_unclocked_flop``
     - the layout of ``skew_unclocked_flop``
     - clock-pin slew
   * - ``spare_reach_far``
     - the final layout with every spare within reach of the logic cell
       nearest the die's centre removed (``far``), with every spare clock
       gate removed (``no_gate``), with the spare flip-flops swapped to RVT
       (``swapped``), and cut off inside its component list (``cut``)
     - spare reach
   * - ``views_mismatch``
     - a Liberty model missing one pin
     - views read-back
   * - ``vt_slvt_heavy``
     - the final layout with a third of the cells in SLVT
     - SLVT share


12.3 Resets and requests that meet
----------------------------------

Each statement of Interface, sections 9 and 10 is listed below with the run
that exercises it and the case or check inside the run, by the name that the
run prints in its ``CASE`` lines. Rows that cite section 9.2 follow its table
row by row.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Statement
     - Run
     - Case or check
   * - 9.1: in a core reset ACLK keeps running and the register port keeps
       its state
     - ``reset_core``
     - the ACLK check in every core reset, ``port_state_in_core_reset``
   * - 9.1, lookup lanes: headers ignored, ``dnL_valid`` at 0, headers in
       flight lost
     - ``reset_core``
     - ``R8``, and the check that no ``dnL_valid`` rises from the fourth
       ``clk`` edge of a core reset
   * - 9.1, command queue and executors: cleared, queued commands lost
     - ``reset_core``, ``bist_reset``
     - ``R8``, ``S2``, ``core_reset_in_bist`` (a command written during the
       run)
   * - 9.1, BIST: aborted, STATUS.bist_busy and bist_done cleared
     - ``bist_reset``, ``bist``
     - ``core_reset_in_bist`` (STATUS read at the edge at which the
       sequencer leaves its run, BIST_FAIL 0 after the reset),
       ``bist_start_in_clear`` and ``relocation_filter_row`` (bist_done
       cleared)
   * - 9.1, counters and STATUS.cmd_error: cleared
     - ``reset_core``
     - ``R8`` (counters against the outputs since the reset),
       ``port_state_in_core_reset`` (cmd_error)
   * - 9.1, register port: transfers continue, CMD_KEY, CMD_ACTION, the
       default action and STATUS.queue_overflow kept
     - ``reset_core``
     - ``core_registers_in_reset``, ``S1``, ``port_state_in_core_reset``
   * - 9.1, core registers: SLVERR, STATUS with bit 16 at 1, bit 4 valid and
       the other bits 0
     - ``reset_core``
     - ``core_registers_in_reset``, ``port_state_in_core_reset`` (reads of
       BIST_CONTROL, CMD_CONTROL, HITS and DROPS, STATUS with and without
       queue_overflow)
   * - 9.1: a STATUS write in a core reset with bit 3 set answers SLVERR and
       changes nothing, and one without it clears queue_overflow
     - ``reset_core``
     - ``port_state_in_core_reset``
   * - 9.1: a command answered OKAY but not queued when the reset began is
       lost
     - ``reset_core``
     - ``S2``, a reset in each of 14 cycles of a command write
   * - 9.1: in the clear sequence commands and a BIST start are taken and
       wait, then STATUS.ready is set
     - ``reset_core``, ``bist_reset``
     - ``S2``, ``bist_start_in_clear``, and the clear sequence check after
       every core reset
   * - 9.2: the core runs on, lookups continue and queued commands are
       applied
     - ``reset_axi``
     - ``R8``, ``port_registers_and_edges`` (eight commands queued across
       four resets)
   * - 9.2: CMD_KEY, CMD_ACTION, the default action and queue_overflow
       cleared
     - ``reset_axi``
     - ``R8``, ``port_registers_and_edges``
   * - 9.2, ACLK row
     - ``reset_axi``, ``reset_both``
     - the AXI reset edge checks (three rises, low from clk edge 6 or 7,
       restart at clk edge 4)
   * - 9.2, ready row
     - ``reset_axi``
     - the AXI reset edge checks, ``port_registers_and_edges`` (the edge of
       each fall measured in both phases)
   * - 9.2, valid row
     - ``reset_axi``
     - ``port_registers_and_edges`` (responses held across the reset, first
       read at ACLK edge 4), ``port_reset_in_transfer`` (first write at 5)
   * - 9.2: the port's registers reset at that edge, transfers in progress
       abandoned without a response
     - ``reset_axi``
     - ``port_reset_in_transfer``
   * - 9.2: no transfer accepted by logic in reset
     - ``reset_axi``
     - the AXI reset edge checks (ready outputs 0 from the first edge in
       reset to ACLK edge 3 after the rise)
   * - 9.2: the master's view of the valid outputs
     - ``reset_axi``
     - the AXI reset edge checks with responses held
   * - 9.3: both resets asserted together at power-up and released in
       either order
     - every run
     - the power-up of each run, released together (``virus``,
       ``ordering``, ``regs``, ``reset_core``), the core reset first
       (``traffic``, ``edit``, ``bist``, ``reset_axi``) or the AXI reset
       first (``commands``, ``default``, ``bist_reset``, ``reset_both``),
       with the AXI reset edge checks at the AXI reset's end and the first
       response, a STATUS read, at ACLK edge 4
   * - 9.3: asserted together, the effects combine
     - ``reset_both``
     - ``R8``, and in its second round the AXI reset falling six cycles
       into a core reset, with the five outputs 0 from ``clk`` edge 4
   * - 9.3: the minimum length of each reset
     - ``reset_core``, ``reset_axi``, ``reset_both``
     - every reset pulse is 16 ``clk`` cycles long
   * - 9.3: STATUS.core_in_reset and STATUS.ready show when the core takes
       commands and headers
     - ``reset_core``
     - ``core_registers_in_reset``, and the clear sequence check
   * - 10: write and read address in one cycle
     - ``regs``
     - ``access_order``
   * - 10: write data before write address
     - ``regs``
     - ``access_order``
   * - 10: back-to-back CMD_CONTROL writes
     - ``commands``, ``traffic``
     - ``R1``, ``R5`` and the traffic rounds, whose outcome depends on the
       order
   * - 10: CMD_KEY or CMD_ACTION written after a CMD_CONTROL write
     - ``commands``, ``traffic``
     - the same cases, which write the next command's key while the last
       one waits
   * - 10: CMD_CONTROL write while the queue is full
     - ``regs``
     - ``R7``, ``push_as_queue_leaves_full``
   * - 10: CMD_CONTROL write during a core reset
     - ``reset_core``
     - ``core_registers_in_reset``
   * - 10: CMD_CONTROL write during the clear sequence or while
       STATUS.bist_busy is 1
     - ``reset_core``, ``bist``, ``bist_reset``
     - ``S2``, ``R6``, ``command_after_bist_start`` (a command written
       behind a start with a full queue and both parsers busy waits
       through the drain and the run, STATUS shows it queued, and its key
       hits in both lanes after the run), ``bist_start_in_clear`` (the
       same behind a start in the clear sequence)
   * - 10: BIST start with commands queued or headers in flight
     - ``bist``
     - ``R6``
   * - 10: BIST start while the BIST is busy
     - ``bist``
     - ``R6``, whose second start comes 600 cycles into the run, which must
       end within 500 cycles of the March test's length
   * - 10: BIST start during a core reset
     - ``reset_core``
     - ``core_registers_in_reset``
   * - 10: header during the clear sequence or a BIST run
     - ``reset_core``, ``bist``, ``bist_reset``
     - ``R8``, ``R6``, ``bist_start_in_clear`` (DROPS read during the run)
   * - 10: header while ``prsL_bubble_req`` is 1
     - ``traffic``, ``ordering``
     - every output against the model, with a parser that sends while the
       request is 1
   * - 10: DEFAULT_HI write while headers flow
     - ``default``
     - ``R4``
   * - 10: a cmd_error clear in the cycle in which a command fails
     - ``commands``
     - ``error_clear_meets_failure``: the failure moves past the clear one
       ``clk`` cycle at a time, and no clear written before the failure may
       remove the bit. The cycle in which the two meet is not visible at the
       ports.
   * - 10: counter read while headers are counted
     - ``traffic``, ``bist_reset``
     - ``counter_reads`` (LOOKUPS and HITS), ``bist_start_in_clear``
       (DROPS), each value the count at its edge or the one before
   * - 10: lookup and rule update on one macro
     - ``commands``, ``ordering``, ``traffic``
     - ``R5``, ``shared_counter_delete`` and the traffic rounds
   * - 10: BIST and lookup or rule update on one macro
     - ``bist``
     - ``R6``
   * - 10: core reset during a BIST run or a command
     - ``bist_reset``, ``reset_core``
     - ``core_reset_in_bist``, ``R8``
   * - 10: AXI reset during a command transfer
     - ``reset_axi``
     - ``port_reset_in_transfer``
   * - 6.1: requests while the master holds a response with RREADY or
       BREADY at 0
     - ``regs``
     - ``responses_held``

12.4 Crossings from clk into ACLK
---------------------------------

ACLK is made by a ``clk`` register, so in RTL and zero-delay gate simulation
an ACLK register is clocked a delta after the ``clk`` registers at a shared
edge. It then takes a ``clk`` register's new value where the hardware, timed
with the two clocks synchronous, takes the old one. The crossings from
``clk`` registers into the register port's ACLK registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Source
     - ACLK registers
     - Use
   * - ``u_clock_reset.port_reset``
     - every register of ``u_regs``
     - the port's reset
   * - ``u_clock_reset.port_quiet``
     - every register that a handshake output enables
     - the handshake outputs held at 0 (section 8.3)
   * - ``u_clock_reset.u_sync_core.q`` (``core_reset``)
     - ``s_axi_bresp``, ``s_axi_rresp``, ``s_axi_rdata``,
       ``command_control``, ``queue_overflow``, the three request toggles
     - SLVERR for the core registers, STATUS bit 16 and its mask, the
       toggles' reset
   * - ``u_update.g_lane[L].g_used.count`` (``queue_full``)
     - ``s_axi_bresp``, ``command_control``, ``command_push_toggle``,
       ``queue_overflow``
     - a CMD_CONTROL write to a full queue refused
   * - the same (``queue_count``, ``queue_empty``)
     - ``s_axi_rdata``
     - STATUS[11:8] and [5]
   * - ``u_lane_update.step`` of each lane, and ``core_reset`` (``ready``)
     - ``s_axi_rdata``
     - STATUS[0]
   * - ``u_mbist.state`` (``bist_busy``), ``u_mbist.bist_done``
     - ``s_axi_rdata``
     - STATUS[1] and [2]
   * - ``u_update.command_error``
     - ``s_axi_rdata``
     - STATUS[3]
   * - ``bist_fail`` of the 20 SRAM wrappers' collars
     - ``s_axi_rdata``
     - BIST_FAIL
   * - ``lookups``, ``hits`` and ``drops`` of each lane's ``u_counters``
     - ``s_axi_rdata``
     - LOOKUPSL, HITSL and DROPSL

tests/crossings/run.sh runs every bench run twice, with the simulator that
``SIMULATOR`` names: as sign-off simulates it, and with ``u_regs`` replaced by
tests/crossings/ttu_regs_old_value.sv, which gives the port's ACLK registers a
copy of each of these inputs that follows it 1 ps late, so that at a shared
edge they take the value from before the edge, as the hardware does. The
stand-in replaces an RTL module, so only the RTL runs this way. In both
orders it counts, for each source, the ACLK edges at which it changed and
those at which a transfer took it there. Every run must pass in both orders.

The counts printed by one pass of run.sh over the 12 runs (seed 1) are listed
below, for the zero-delay order and the hardware order. Every run passed in
both orders.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Source
     - Changed, zero-delay
     - Changed, hardware
     - Taken, zero-delay
     - Taken, hardware
   * - ``port_reset``
     - 0
     - 0
     - 0
     - 0
   * - ``core_reset``
     - 25
     - 25
     - 2
     - 2
   * - ``queue_full``
     - 13
     - 13
     - 3
     - 3
   * - ``queue_count``, ``queue_empty``
     - 252
     - 255
     - 26
     - 24
   * - ``ready``
     - 28
     - 28
     - 13
     - 13
   * - ``bist_busy``
     - 3
     - 3
     - 1
     - 1
   * - ``bist_done``
     - 4
     - 4
     - 1
     - 1
   * - ``command_error``
     - 11
     - 12
     - 3
     - 3
   * - ``bist_fail``
     - 0
     - 0
     - 0
     - 0
   * - LOOKUPSL
     - 12715
     - 12805
     - 21
     - 20
   * - HITSL
     - 8002
     - 8088
     - 9
     - 5
   * - DROPSL
     - 23994
     - 23965
     - 14
     - 14

Every source but ``port_reset`` feeds a value that the specification leaves
free at the edge at which it changes. A read returns the state at one
``clk`` edge (Interface, section 10), the start and end of a core reset are
not fixed to an ACLK edge, and a CMD_CONTROL write that meets the queue's
first free entry is answered OKAY and queued, or SLVERR with queue_overflow
set. ``bist_fail`` changes in no run, since no macro fails, and software reads
BIST_FAIL only after bist_done, which rises 4 ``clk`` cycles after the last
compare.

``port_reset`` is the one source whose edge the specification fixes
(Interface, section 9.2). It rises at the third ``clk`` edge after
``s_axi_aresetn`` falls, at which ACLK rises when it also rises at the first.
Updated there, a zero-delay simulation would reset the port at ACLK edge 2
and the hardware at edge 3. Its register therefore changes only on ``clk``
edges on which ACLK falls, or while the divider is held, so that both orders
reset the port at edge 3, and run.sh fails if ``port_reset`` changes at an
ACLK edge. ``port_quiet`` is updated at the same ``clk`` edges as
``port_reset``, so the stand-in takes it unchanged and run.sh does not
count it.

13 Layout flow
==============

The layout is built by one script a stage, each stage starting from the
previous stage's database. The stages are listed below in order.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - synthesis
     - netlist of LVT cells, in which every flip-flop has a scan twin with
       the same pins and keeps its register name
   * - floorplan
     - outline from the netlist (section 9.1), macros, taps, blockages and
       pins (section 9)
   * - power grid
     - rails, straps and the M8 and M9 grid (section 10)
   * - scan
     - every flip-flop but the ACLK divider register replaced by its scan
       twin (section 7.4)
   * - placement
     - port buffers kept and held beside their pins with the parser input
       registers (section 9.6), global placement, spare clusters placed and
       locked (section 14.5), chains stitched by location, repair, a second
       setup repair with SLVT
   * - clock tree
     - clock trees, built with the spare flip-flops and clock gates free of
       dont_touch (section 14.5), chains stitched again by clock leaf,
       constraints read again at the mean clock arrival, setup repair, SRAM
       clock moves and hold repair with the lookup legs held (section 11)
   * - global route
     - signals on M2 to M7, repair on the routed estimates with the spares
       left out (section 14.5), antenna check, and a stop on any gcell edge
       over capacity
   * - detailed route
     - routing on the global guides
   * - routed repair
     - setup and hold repair on the extracted wires, downsizing for power,
       scan input pads checked at both corners, shift-mode pads on chain
       links (section 7.4), incremental reroute, each with the spares left
       out (section 14.5)
   * - Vt recovery
     - SLVT cells back to LVT, and LVT cells to RVT, where 20 ps of setup
       slack remains (section 11), with the spares left out (section 14.5)
   * - final
     - fill around the locked spares, supply connections, layout checks,
       extraction, and timing of each corner in a session of its own, as the
       sign-off command times it
   * - GDS
     - the final layout merged with the kit's cell layouts
   * - views
     - Liberty models of func at SS, TT and FF and of shift at SS and FF,
       each corner in a session of its own, the LEF abstract with supply
       pins on the M9 straps, the netlist, one SDC per mode, one SPEF and the
       GDS, then the read-back check (section 12.2)

Every stage from placement to final ends by counting the spares and
comparing them with the list that placement wrote (section 14.5). One SPEF
serves every corner, because the kit has one set of extraction rules. The
use of the views in a parent design is described in the
integration notes.

14 Spare cells
==============

The base layout carries spare cells, so that a fault found after the base
masks are made can be fixed by changing the metal and via masks alone. They
are added in release 1.5 and change nothing of the function, the RTL, the
testbench or the reference model. The cells stand in clusters on a grid over
the regions of section 9.3 and are placed and locked after global placement.
Their outputs drive nothing, so equivalence and the testbench see no change
of function, and LVS compares them as it does every cell.

Every spare instance name starts with ``spare_``, followed by its cluster and
its cell (``spare_c07_nand2`` is the NAND2 of cluster 7), and no other
instance name starts with it. Each cluster's tie net is named the same way
(``spare_c07_tie``). Every stage and check that collects cells by master,
kind or slack leaves this prefix out and prints how many it left out
(section 14.5).

14.1 Cluster
------------

A cluster holds what small fixes need. Its cells are listed below with the
area and leakage of each from the kit's LVT Liberty files. The leakage is
the ``leakage_power`` group of each cell that has no ``when`` condition,
which the files give as the mean over the cell's states, at SS (0.63 V,
100 C) and TT (0.70 V, 25 C). Every master ends in ``_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1
   :widths: 14 7 12 35 11 11 10

   * - Cell
     - Count
     - Function
     - Fixes served
     - Area (um2)
     - Leakage SS (nW)
     - Leakage TT (nW)
   * - INVx2
     - 1
     - inverter
     - invert a signal or an enable
     - 0.05832
     - 9.664
     - 1.006
   * - INVx4
     - 1
     - inverter
     - invert into a longer wire or more loads
     - 0.08748
     - 19.328
     - 2.012
   * - BUFx2
     - 1
     - buffer
     - split a fan-out, delay a path for hold
     - 0.07290
     - 12.892
     - 1.342
   * - BUFx4
     - 1
     - buffer
     - drive a long wire or a large fan-out
     - 0.10206
     - 22.562
     - 2.348
   * - NAND2x1
     - 1
     - nand2
     - qualify or merge two conditions, active low
     - 0.08748
     - 7.241
     - 0.853
   * - NOR2x1
     - 1
     - nor2
     - merge or qualify two conditions, active low
     - 0.08748
     - 8.959
     - 0.807
   * - AND2x2
     - 1
     - and2
     - qualify a signal by an enable
     - 0.08748
     - 15.133
     - 1.456
   * - OR2x2
     - 1
     - or2
     - merge two requests or conditions
     - 0.08748
     - 13.120
     - 1.471
   * - XOR2x1
     - 1
     - xor2
     - flip a bit under a condition, compare two bits
     - 0.17496
     - 21.301
     - 2.269
   * - AOI21x1
     - 1
     - aoi21
     - a qualified merge, A1 and A2 or B, in one stage
     - 0.11664
     - 12.227
     - 1.214
   * - OAI21x1
     - 1
     - oai21
     - a merge then qualify, A1 or A2 and B, in one stage
     - 0.11664
     - 13.047
     - 1.350
   * - AO22x1
     - 2
     - ao22
     - a 2:1 select with the inverter on its select, or a bypass
     - 0.13122
     - 10.294
     - 1.054
   * - SDFHx1
     - 1
     - scan_flop
     - an added register that a fix can also join to a chain
     - 0.36450
     - 25.336
     - 2.605
   * - DFFHQNx1
     - 1
     - flop
     - an added register off the chains
     - 0.29160
     - 21.519
     - 2.223
   * - ICGx1
     - 1
     - clock_gate
     - gate the clock of added registers
     - 0.26244
     - 30.531
     - 3.098
   * - TIELOx1
     - 1
     - tie
     - holds every input of the cluster low
     - 0.04374
     - 0.002
     - 0.002
   * - cluster
     - 17
     -
     -
     - 2.30364
     - 253.45
     - 26.16

The function names are those of the reach check (section 14.2). The cell
part of an instance name is the function, with the size where a function
has two cells (``inverter_x2``, ``buffer_x4``), ``ao22_0`` and ``ao22_1`` for
the two AO22 cells and ``tie_low`` for the tie cell. A cluster takes
8.532 um of row width, placed over three or four adjacent rows so that the
centre of every cell lies within 2 um of the cluster's centre.

Spares are LVT, the default flavour of the logic (section 11), so a fix
through a spare is no slower than the logic it patches, and the spares add
nothing to the SLVT share. The flavour is a base layer, so no metal fix can
change it later, and the flow keeps every spare out of the flavour swaps
(section 14.5).

The tie cell drives every input of its cluster over the cluster's tie net,
the clock pins of the flip-flops and the clock gate included. The outputs
stay open. The flip-flops and the clock gate are therefore on no scan chain
and no clock tree, and no timing path starts or ends at them. The scan
flip-flop's SE, SI, D and CLK pins are all tied low. A fix that uses a
flip-flop or the clock gate joins its clock pin by metal to a leaf net of
the tree near it. A fix that joins the scan flip-flop to a chain also
connects SE to ``scan_en`` and SI into the chain, and the patterns are
generated again.

14.2 Reach bound
----------------

The bound is a Manhattan distance of 20 um from the centre of every logic
cell to the centre of the nearest spare of each of the 13 functions of
section 14.1. Logic cells are every instance but the spares, taps
(``TAPCELL*``), fill (``FILLER*``), decaps (``DECAP*``) and the 20 macros.
The macros are left out because a fix reaches an SRAM at its pins, which
face the channels where the spares stand. The bound follows from the delay
at SS of a wire of that length on M2 to M4, which short signal nets take.
The kit's layer RC settings, which the layout stages use for estimated
wires, give the values listed below, in the units of the Liberty files
(kohm/um and fF/um).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Resistance
     - Capacitance
   * - M2
     - 4.62311E-02 kohm/um (46.2 ohm/um)
     - 1.84542E-01 fF/um
   * - M3
     - 3.63251E-02 kohm/um (36.3 ohm/um)
     - 1.53955E-01 fF/um
   * - M4
     - 2.03083E-02 kohm/um (20.3 ohm/um)
     - 1.89434E-01 fF/um
   * - mean of M2 to M4
     - 3.42882E-02 kohm/um (34.3 ohm/um)
     - 1.75977E-01 fF/um

The driver is a spare BUFx2 or INVx2 at SS. Its output resistance is the
slope of its delay over its load in the SS Liberty tables, between 2.88 and
11.52 fF at an input slew of 10 ps. That gives 2.62 kohm rising and
2.07 kohm falling for BUFx2, and 2.55 and 1.93 kohm for INVx2, and the worse
edge, Rd = 2.6 kohm, is taken. The load at the far end is CL = 3 fF, about
three inputs of the kit's x1 cells (an input of NAND2x1 or NOR2x1 takes
0.96 or 0.97 fF). A wire of length L with resistance r and capacitance c per
um then has the Elmore delay

.. code-block:: text

   t = Rd x (c L + CL) + r L x (c L / 2 + CL)

which is 7.8 ps without wire. The delays at SS are listed below, with the
wire's share over the driver's own 7.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 20 18 18

   * - Length
     - Wire resistance, mean
     - Wire capacitance, mean
     - Delay, mean of M2 to M4
     - Delay, M2 alone
     - Added by the wire, mean
   * - 10 um
     - 0.34 kohm
     - 1.76 fF
     - 13.7 ps
     - 14.4 ps
     - 5.9 ps
   * - 20 um
     - 0.69 kohm
     - 3.52 fF
     - 20.2 ps
     - 21.9 ps
     - 12.4 ps
   * - 30 um
     - 1.03 kohm
     - 5.28 fF
     - 27.3 ps
     - 30.2 ps
     - 19.5 ps
   * - 40 um
     - 1.37 kohm
     - 7.04 fF
     - 35.0 ps
     - 39.4 ps
     - 27.2 ps

At 20 um the wire adds 12.4 ps, or 14.1 ps on M2 alone, which is about one
LVT gate at SS with a load of a few fF (INVx2 takes 10.5 to 12.6 ps and
NAND2x1 11.5 to 17.3 ps at 2.88 fF and 10 ps slew). A fix through one spare
puts two such legs on the path, one to the spare and one from it, so the
bound costs a fix about as much as one more gate. At 30 and 40 um the wire
costs one and a half and two gates, and its own resistance term grows with
the square of the length. A tighter bound costs area as the inverse square
of the reach, so a grid at 10 um would take about four times the clusters of
section 14.3 to save about 6 ps a leg. The bound is therefore 20 um.

The check measures from cell centre to cell centre, each centre from the
cell's place in the DEF and its size in the LEF. The grid of section 14.3 is
laid at a reach of 18 um from the cluster centres, which leaves 2 um of the
bound for the spread of a cluster's cells about its centre (section 14.1).

14.3 Grid by region
-------------------

The clusters stand on a grid laid at the reach of 18 um (section 14.2). Each
region of section 9.3 is covered on its own, so that every point of its rows
lies within 18 um of a cluster centre. The width w of a region is that of the
box that holds all its rows, as the placement script measures it. Two forms
of grid are used.

* A region whose rows are narrower than 36 um may take one line of clusters
  along its middle. A point at the side of the rows is w/2 across from the
  line, so the clusters stand at most 2 x (18 - w/2) apart along it, and the
  end clusters half a pitch from the region's ends.
* A region of any width may take a staggered grid, with clusters 36 um apart
  along rows 18 um apart and each row shifted 18 um against the next, which
  puts every point within 18 um of a centre. The grid is laid along either
  axis and at four offsets about the region's centre, and the one that takes
  the fewest points is used. A point outside the region whose reach still
  meets it is moved onto the edge of the region's rows.

Each region takes the form with fewer clusters. A region narrower than 18 um
takes the line without the comparison. Each action channel takes a line with
an odd count, so that one cluster stands at its middle, 118.0 um from the
core's south edge. There the channel runs between both banks (section 9.3),
and its middle lies 48.6 um from the nearest bay, beyond the bound of any
cluster outside the channel. Every point is then pulled inside the rows by
half a cluster, so that a cluster fits around it.

The clusters of run 41 by region are listed below. Each cluster adds the 17
cells and the area of section 14.1.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 16 10 14

   * - Region
     - Rows (um)
     - Form
     - Clusters
     - Cells
     - Area (um2)
   * - band between the rows
     - 168.64 x 67.50
     - staggered
     - 27
     - 459
     - 62.20
   * - pair channel
     - 6.80 wide
     - line
     - 8 x 3 = 24
     - 408
     - 55.29
   * - action channel
     - 6.00 wide
     - line, odd count
     - 2 x 9 = 18
     - 306
     - 41.47
   * - bay
     - 19.2 to 20.3 wide
     - line
     - 4 x 5 = 20
     - 340
     - 46.07
   * - east strip
     - 20.10 wide
     - line
     - 15
     - 255
     - 34.55
   * - total
     -
     -
     - 104
     - 1,768
     - 239.58

An action channel's rows are 3.84 um wide where both banks bound them, but
at each end they reach the side that the bay leaves open, so the box that
holds them takes the channel's whole 6.00 um. The first estimate of the plan
was 40 to 60 clusters. The grid takes more, because the narrow regions
(channels of 6.8 and 6.0 um, the bays and the east strip of about 20 um) use
little of each cluster's reach, and each region is covered on its own.

On the final layout of run 41, the reach check measured at most 18.98 um
from a logic cell to the nearest spare of a function, for the AND2 and the
OR2.

The picture below marks the spare clusters of run 41 in red, each drawn 1 um
larger than it is, over the macros (green) and the other cells (grey).

.. image:: ../runs/spares.png
   :width: 480

14.4 Area, leakage and utilization
----------------------------------

By the Liberty means of section 14.1, the 104 clusters leak 26.4 uW at SS and
2.72 uW at TT. With every input held low and the flip-flops' outputs in
either state, the state-dependent groups of the same files sum to 221.6 nW
at SS and 24.0 nW at TT a cluster, so the mean figures are an upper
estimate. The spares' leakage at SS is about 0.011% of the 238.8 mW of the
first full sign-off run (section 10.1), and they do not switch.

The utilization of the core, counting cells, taps and macros, is listed
below for the routed layouts of release 1.4 and run 41. The outline, the
macros and the power grid are those of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Run 41
   * - standard cells, spares aside
     - 49,579, 6,948.7 um2
     - 50,133, 6,895.8 um2
   * - spares
     - none
     - 1,768 (section 14.3)
   * - utilization without the spares
     - 64.55%
     - 64.47%
   * - utilization with the spares
     - 64.55%
     - 64.83%

The spares raise the utilization by 0.36 points.

14.5 Treatment by stage
-----------------------

Every spare is placed LOCKED and carries dont_touch from placement on, as
does its tie net. The spare flip-flops and clock gates alone lose it, while
the clock tree is built. Each stage from placement to final writes a count
of the spares by master and region, and compares every spare's master,
place, orientation, placement status, dont_touch and tie connections with
the list that placement wrote. A difference fails the stage. The stages
and checks treat the spares as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage or check
     - Treatment
   * - placement
     - After global placement, while the port cells are still held at their
       pins, a script finds the regions and their rows by query, lays the
       grid of section 14.3 and places each cluster where it fits nearest its
       point, within 10 um, on four rows or three, whichever fits nearer,
       with every cell within 2 um of the cluster's centre. The cells are
       placed LOCKED, with their inputs on the tie net and dont_touch set.
       The script fails where the regions do not take the whole core that
       the macros leave, where a cluster finds no room, or where a point of
       a region's rows, sampled every 0.5 um, lies farther than the bound
       from every spare of some function. Repair and detailed placement then
       work around the locked cells.
   * - scan stitch, both passes
     - Scan flip-flops with the prefix are left out of the pool by name. The
       sweep of buffers without loads that follows each pass leaves the
       spare buffers and inverters in place, though they drive nothing.
   * - clock tree
     - The spare flip-flops and clock gates are freed of dont_touch while
       the tree is built, because a dont_touch flip-flop can stop the tree
       builder, and get it back as soon as the tree stands. Their tied clock
       pins are no sinks. The lift of the window registers' clock buffers and
       the search for the earliest sink before the SRAM clock moves leave the
       prefix out.
   * - hold and setup repair
     - In the clock tree stage, at global route and in the routed repair,
       dont_touch keeps sizing and buffering off every spare and tie net.
       The mean clock arrival of the routed repair, the buffers placed by
       hand at pins that still miss hold, the removal of hold buffers from
       paths that miss setup and the shift-mode pads on chain links leave
       the prefix out.
   * - power recovery
     - The downsizing in the routed repair leaves every spare as built. It
       sets and clears dont_touch on the clock network and the SRAM pin nets
       only, never on a spare.
   * - Vt recovery (flavour stage)
     - The swaps of SLVT to LVT and of LVT to RVT and the SLVT setup floor
       leave the prefix out and print how many they left. A spare is on no
       timed path, so it would pass any slack margin.
   * - fill
     - Fill and decaps go into the gaps around the locked clusters.
   * - views and netlist
     - The spares and tie cells stand in the netlist, the DEF and the GDS as
       every cell does, and their tie nets in the SPEF. They add no port,
       pin or timing arc, so the LEF abstract and the timing models keep
       their pins and arcs.
   * - own checks
     - The scan shift simulation, the skew, clock-pin slew and SDC read-back
       checks and the pattern generator leave the prefix out and print how
       many (section 12.2). The reach check measures the bound on the final
       layout.

14.6 Fault class
----------------

The pattern generator classes every fault of a spare as unused. The class
stands outside the denominators of the test and the fault coverage, and the
coverage report lists it with its count. The generator stops on a spare that
drives logic or a port or takes a clock on a clock pin, and on a flip-flop
without the prefix that has no clock or, as a scan flip-flop, is on no chain.

Run 42's coverage report on run 41's netlist counts 5,616 collapsed and
11,232 uncollapsed faults as unused, 54 and 108 a cluster. The collapsed
faults are listed below by cell.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cells
     - Collapsed faults
     - Cause in the report
   * - spare gates
     - 3,744
     - output unconnected
   * - spare flip-flops
     - 1,352
     - clock tied low, on no chain
   * - spare clock gates
     - 312
     - clock tied low
   * - tie cells
     - 208
     - drive spare inputs only

Its test coverage is 97.71%, and 98.12% with the bist class. Counted as
undetected, the unused faults would take the test coverage with the bist
class to 95.68% (215,998 of 225,749), under the aim of 98% (section 7.5).

14.7 Metal-only ECO
-------------------

The metal-only ECO that uses the spares is a job of its own and is not part
of the build. Its steps are listed below.

1. The base's RTL and scripts stay as they are, so make rebuilds the base
   database from a clean checkout.
2. The change stands in eco/ as a patch of the RTL, and of the testbench
   where the test changes. Make applies it to a copy of the sources and
   synthesizes the copy, which gives the resynthesized netlist.
3. A script on the base's final database takes the changed registers' fan-in
   cones from the resynthesized netlist and maps each new gate onto a free
   spare of its function, the nearest first. It disconnects the spare's
   inputs from its tie net and connects them and the output to the fix's
   nets. A flip-flop or clock gate takes its clock from the nearest leaf net
   of the tree. Base gates that the fix leaves without loads stay in place
   with their inputs connected.
4. Only the changed nets are routed again, by incremental global and
   detailed routing. No cell is added, removed, moved or resized and no
   flavour changes, so the base layers and the fill stay as they are.
5. The ECO signs off with its own configuration in signoff/, which reads the
   same limits as the base and states its own targets. Its [frozen] table
   starts from the base's final layout and keeps the logic, pins, outline
   and base layers (``keep = ["logic", "pins", "outline", "base_layers"]``),
   with every reconnected spare named under ``except`` with its reason.
   Equivalence compares the ECO's final netlist with the resynthesized RTL,
   and the testbench runs on the patched copy.
6. The patterns are generated again on the ECO's netlist, in which the
   reconnected spares' faults count with the logic.

Section 15 specifies the ECO of releases 1.6 and 1.7, which follows these
steps except where it states otherwise.

15 Metal-only ECO (releases 1.6 and 1.7)
========================================

Release 1.8 replaces this ECO by a new base layout, which carries the scan
output gates (section 7.4) and its own revision. The ECO's make include,
scripts, edit table, patches and sign-off configuration stay in the tree
outside the build and CI, and run at commit 704c158 on that commit's base,
as this section describes.

Release 1.6 changes two functions of release 1.5 by a metal-only ECO on its
routed layout, with the spare cells of section 14. Release 1.5 is the
base. Its RTL, testbench, reference model and flow scripts stay as they are,
and make still rebuilds its final DEF equal to that of run 41 (MD5
``495edae5edc1a90adf896c6551553d80``). The ECO is a stage of its own,
``make eco``, which starts from the base's final database, reconnects 22
spares and routes only the nets that they touch. It writes its layout to
build/ttu_eco/ under the base's file names (``final.def``, ``final.v``,
``final.spef``, ``final.gds`` and ``final.odb``) and signs off as the level
``ttu_eco`` (section 15.7).

15.1 Changes
------------

The two changes are listed below with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 40

   * - Change
     - Release 1.5
     - Release 1.6
     - Reason
   * - scan outputs
     - ``scan_out[i]`` follows the tail of chain i in every mode
     - ``scan_out[i]`` is the tail of chain i AND ``test_mode``
     - In functional operation the outputs followed functional registers
       and switched into the parent's wiring for no function, and their
       functional port budget set the block's worst setup path in release
       1.4 (``scan_out[9]``, +3.0 ps).
   * - revision
     - ID bits [15:8] hold 8'h01
     - ID bits [15:8] hold 8'h02
     - Software can tell the two layouts apart (Interface, section 6.2).

With the gate, the scan outputs are 0 whenever ``test_mode`` is 0, as the
RTL's ``scan_out`` already is, and unchanged in shift and capture, where
``test_mode`` is 1. The change is one of the scan insertion and not of the
RTL. Each gate is a spare AO22 with A1 on the chain's tail net, A2 on
``test_mode`` after its input buffer (net ``_010336_``) and B1 and B2 left
on its cluster's tie-low net. It stands between the tail net and the port
buffer that the output keeps from synthesis (section 9.6), so every scan
output is still driven by its port buffer. The chain lengths of section 7.4
and the shift data do not change.

The revision is the one RTL change. The patch eco/rtl.patch sets
``IDENTIFICATION = {16'h5454, 8'h02, LANES}`` in ``ttu_regs``, and
eco/tb.patch changes the testbench (section 15.5). Make applies every patch
in eco/ to a copy of the sources under build/ttu_eco/sources and
synthesizes the copy once, which gives the ECO's synthesized netlist.

15.2 Edit table
---------------

The netlist edits stand in eco/edits.tsv, one row a spare, with five
columns separated by white space, as listed below. Lines that start with
``#`` are comments.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Column
     - Content
   * - spare
     - the spare instance
   * - function
     - the function that the spare realizes with its connections, for
       example ``and2``, ``inverter`` or ``tie_high``
   * - inputs
     - every input as ``PIN=NET``, comma-separated. A pin on its cluster's
       tie net (``spare_cNN_tie``) stays tied.
   * - output
     - the output as ``PIN=NET``, a net that the base does not hold
   * - replaces
     - the base pins that the output takes over, comma-separated, as
       ``INSTANCE/PIN=OLDNET``, or ``-`` for none. Each pin moves from
       OLDNET to the output net.

The table is also the list of spares in use, which the pattern generator
and proof, the scan shift simulation, the SDC read-back and the reach check
read (section 15.5). The file in eco/ is the source. The table below
repeats it, in its order.

.. list-table::
   :header-rows: 1
   :widths: 22 9 31 19 19

   * - Spare
     - Function
     - Inputs
     - Output
     - Base pins taken over
   * - ``spare_c36_inverter_x2``
     - tie_high
     - ``A=spare_c36_tie``
     - ``Y=eco_tie_high``
     - ``_052187_/C1=net10873``
   * - ``spare_c37_ao22_0``
     - ao22
     - ``A1=_020272_``, ``A2=_020331_``, ``B1=_020647_``, ``B2=_020647_``
     - ``Y=eco_rdata_value_9``
     - ``_052206_/A1=_020272_``, ``_052206_/A2=_020331_``
   * - ``spare_c51_buffer_x4``
     - buffer
     - ``A=_010336_``
     - ``Y=eco_test_mode_0``
     - -
   * - ``spare_c80_buffer_x4``
     - buffer
     - ``A=_010336_``
     - ``Y=eco_test_mode_1``
     - -
   * - ``spare_c61_buffer_x4``
     - buffer
     - ``A=_010336_``
     - ``Y=eco_test_mode_2``
     - -
   * - ``spare_c60_buffer_x4``
     - buffer
     - ``A=_010336_``
     - ``Y=eco_test_mode_3``
     - -
   * - ``spare_c81_ao22_1``
     - and2
     - ``A1=_003003_``, ``A2=_010336_``,
       ``B1=spare_c81_tie``, ``B2=spare_c81_tie``
     - ``Y=eco_scan_out_0``
     - ``_072338_/A=_003003_``
   * - ``spare_c52_ao22_1``
     - and2
     - ``A1=_003019_``, ``A2=eco_test_mode_0``,
       ``B1=spare_c52_tie``, ``B2=spare_c52_tie``
     - ``Y=eco_scan_out_1``
     - ``_072339_/A=_003019_``
   * - ``spare_c79_ao22_1``
     - and2
     - ``A1=_000464_``, ``A2=_010336_``,
       ``B1=spare_c79_tie``, ``B2=spare_c79_tie``
     - ``Y=eco_scan_out_2``
     - ``_072340_/A=_000464_``
   * - ``spare_c80_ao22_1``
     - and2
     - ``A1=_002201_``, ``A2=_010336_``,
       ``B1=spare_c80_tie``, ``B2=spare_c80_tie``
     - ``Y=eco_scan_out_3``
     - ``_072341_/A=_002201_``
   * - ``spare_c82_ao22_1``
     - and2
     - ``A1=_000474_``, ``A2=eco_test_mode_1``,
       ``B1=spare_c82_tie``, ``B2=spare_c82_tie``
     - ``Y=eco_scan_out_4``
     - ``_072342_/A=_000474_``
   * - ``spare_c62_ao22_1``
     - and2
     - ``A1=_001905_``, ``A2=eco_test_mode_2``,
       ``B1=spare_c62_tie``, ``B2=spare_c62_tie``
     - ``Y=eco_scan_out_5``
     - ``_072343_/A=_001905_``
   * - ``spare_c61_ao22_0``
     - and2
     - ``A1=_001085_``, ``A2=_010336_``,
       ``B1=spare_c61_tie``, ``B2=spare_c61_tie``
     - ``Y=eco_scan_out_6``
     - ``_072344_/A=_001085_``
   * - ``spare_c60_ao22_1``
     - and2
     - ``A1=_000870_``, ``A2=_010336_``,
       ``B1=spare_c60_tie``, ``B2=spare_c60_tie``
     - ``Y=eco_scan_out_7``
     - ``_072345_/A=_000870_``
   * - ``spare_c62_ao22_0``
     - and2
     - ``A1=_000962_``, ``A2=eco_test_mode_2``,
       ``B1=spare_c62_tie``, ``B2=spare_c62_tie``
     - ``Y=eco_scan_out_8``
     - ``_072346_/A=_000962_``
   * - ``spare_c83_ao22_1``
     - and2
     - ``A1=net12837``, ``A2=eco_test_mode_1``,
       ``B1=spare_c83_tie``, ``B2=spare_c83_tie``
     - ``Y=eco_scan_out_9``
     - ``_072347_/A=net12837``
   * - ``spare_c94_ao22_1``
     - and2
     - ``A1=_000475_``, ``A2=eco_test_mode_3``,
       ``B1=spare_c94_tie``, ``B2=spare_c94_tie``
     - ``Y=eco_scan_out_10``
     - ``_072348_/A=_000475_``
   * - ``spare_c93_ao22_0``
     - and2
     - ``A1=_000452_``, ``A2=eco_test_mode_3``,
       ``B1=spare_c93_tie``, ``B2=spare_c93_tie``
     - ``Y=eco_scan_out_11``
     - ``_072349_/A=_000452_``
   * - ``spare_c92_ao22_1``
     - and2
     - ``A1=_000454_``, ``A2=eco_test_mode_3``,
       ``B1=spare_c92_tie``, ``B2=spare_c92_tie``
     - ``Y=eco_scan_out_12``
     - ``_072350_/A=_000454_``
   * - ``spare_c91_ao22_1``
     - and2
     - ``A1=_000958_``, ``A2=eco_test_mode_3``,
       ``B1=spare_c91_tie``, ``B2=spare_c91_tie``
     - ``Y=eco_scan_out_13``
     - ``_072351_/A=_000958_``
   * - ``spare_c90_ao22_1``
     - and2
     - ``A1=_000469_``, ``A2=eco_test_mode_3``,
       ``B1=spare_c90_tie``, ``B2=spare_c90_tie``
     - ``Y=eco_scan_out_14``
     - ``_072352_/A=_000469_``
   * - ``spare_c89_ao22_1``
     - and2
     - ``A1=_000024_``, ``A2=eco_test_mode_3``,
       ``B1=spare_c89_tie``, ``B2=spare_c89_tie``
     - ``Y=eco_scan_out_15``
     - ``_072353_/A=_000024_``

The first two rows make the revision (section 15.3), the next four carry
``test_mode`` to the scan output gates far from its net, and the other 16
gate the scan outputs (section 15.4). The 22 spares touch 60 nets: the 22
output nets that they add, the 16 chain tail nets, ``_010336_``, the four
nets of the revision edit, and the tie nets of the 17 clusters whose inputs
leave them. The tie-high inverter's input stays on its tie net, so that
cluster's tie net is not touched.

15.3 Revision edit
------------------

The register port decodes a read from ``s_axi_araddr`` without a register.
The read data register loads ``read_error ? 0 : read_value`` on the read
handshake and holds otherwise, and ``port_reset`` clears it (Interface,
section 6.1). In the netlist the load and reset multiplexers at the D pins
of bits 8 and 9 are an AO332 and an AO32. The edit changes bits 8 and 9 of
the read value ahead of them, from the netlist's own ID select, and never
from the write address register, which holds the last write's address.

The fan-in cones of the D pins of ``s_axi_rdata[8]`` and ``[9]`` in the base
netlist were evaluated from the Liberty functions of the kit's cells on
random vectors, a quarter of them with ``s_axi_araddr`` at 0. Net
``_020647_`` is exactly (``s_axi_araddr`` == 0) AND NOT ``port_reset``,
which is the ID select, and ``net10873`` is its complement. The two edits
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Bit
     - Base cone
     - Edit
   * - 8
     - takes the ID term only through pin C1 of the OA331 ``_052187_``,
       which is on ``net10873``
     - C1 tied to 1, which removes the term. ``spare_c36_inverter_x2``, its
       input left on its cluster's tie-low net, drives the constant
       (``eco_tie_high``).
   * - 9
     - the AO221 ``_052206_``, whose A pair (``_020272_`` and
       ``_020331_``) had 122 ps of setup slack at SS in the layout timer on
       run 41's layout, while its C input carries the bit's worst path
       (36.9 ps)
     - ``spare_c37_ao22_0`` ORs ``_020647_`` into the A pair: the pair's
       nets move to the AO22's A pair, ``_020647_`` drives its B pair, and
       its output takes both A pins of ``_052206_``

The AO22 stands 5 um from the flip-flops and lies off the bit's worst path.
The edited paths belong to the register inputs class, which has 47.9 ps of
setup slack at SS in run 41. Bit 8's pin carries a constant and no timing,
so its spare need not lie within the reach bound, and the inverter stands
about 24 um from ``_052187_``.

Both edits lie ahead of the load and reset multiplexer, so a response held
by ``s_axi_rready`` at 0 keeps its data, and neither reads the write address
register. A random evaluation of the edited cones gave the D pin values
listed below on every vector, where old is the base's value, idsel is
``_020647_`` and load is the read handshake.

.. code-block:: text

   bit 8 = old AND NOT (idsel AND load)
   bit 9 = old OR (idsel AND load)

The proof is the equivalence check of section 15.5.

15.4 Scan output gates
----------------------

The scan output pins lie on the south edge from 217 to 277 um in core
coordinates, below the double-type action pair, where lane 1's cycle 4 ends
at +1.5 ps at SS in run 41. A new wire beside one of that path's nets would
add its coupling there. The spares for the 16 gates were therefore chosen
by scripts/eco_spares.py on the base layout, with the two revision spares
held, by the rules listed below.

1. The candidates are the AO22 cells of the clusters within 130 um of the
   scan output's port buffer, then their AND2 cells.
2. A candidate stands at least 5 um from every cell of the cycle 3 and 4
   cones, which are the forward combinational cones from the filter banks'
   and table subtables' read data (13,590 cells).
3. A candidate must leave every spare function within the 20 um bound of
   section 14.2, measured as the reach check measures it, with the
   candidate and the spares chosen before it left out.
4. Of all pairs of scan output and candidate, the one that adds the least
   wire, from the tail's driver to the spare and on to the port buffer, is
   taken first, and the rest are ranked again.
5. A gate farther than 30 um from every pin of the ``test_mode`` net
   ``_010336_`` takes ``test_mode`` through a spare BUFx4, one for each
   column of clusters. The buffer is the one with the least wire from the
   net's nearest pin to it, counted twice, and from it to the column's
   middle, and it keeps the reach bound.

A cluster holds one AND2 and two AO22 cells, and no AND2 near the ports
kept the bound, so all 16 gates are AO22 cells. Each cluster gives at most
one, except c62, which gives both because its neighbours keep the bound.
The 15 clusters chosen stand in both action channels, in the double-type
pair's bay and in the east strip, 8.2 to 118.6 um clear of the cycle 3 and 4
cones, and the script estimates the added wire
at 1,530 um. With every gate on ``_010336_``, the first layout of run 45
broke the slew limit at 12 of the far gates' ``test_mode`` pins (0.4251 ns
against 0.32), which the buffers of rule 5 clear. The reach that remains
with the 22 spares of the table left out, by the same script, is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Function
     - Spares in use
     - Worst distance to a free spare
   * - ao22
     - 17
     - 19.93 um
   * - inverter
     - 1
     - 18.66 um
   * - buffer
     - 4
     - 18.20 um
   * - every other function
     - 0
     - as in run 41, at most 18.98 um (and2, or2)

``test_mode`` is a constant in the analysis of both modes (section 7.3), so
the scan outputs are untimed in func, where they are constant 0, and timed
in shift only.

15.5 Proof and tests
--------------------

Equivalence proves the ECO's netlist against the patched RTL, read as
synthesis reads it, with the stages of the patched synthesis as hints
(``make eco-equivalence``). As for the base, both sides leave out
``scan_out``, which the RTL ties to 0, so the scan gates are covered by the
testbench and the chain tracers below.

The patched testbench runs on the patched RTL and on the ECO's netlist. It
expects the ID of release 1.6 and adds the checks listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Check
   * - every run
     - At every rising ``clk`` edge after reset at which ``test_mode`` is 0,
       ``scan_out`` must be 0, and a run in which no edge was checked
       fails. On the base netlist the check fails with
       ``ERROR cycle 24: scan_out ffff with test_mode at 0``.
   * - ``+test=regs``, case ``R26``
     - A write to CMD_KEY (0x020) and then a read of ID. A write to ID,
       answered SLVERR, and then a read of STATUS, which reads exactly
       0000_0021 there. A read of ID presented while a read response of
       DEFAULT_LO, holding 5A5A_A5A5 with bits 9 and 8 opposite to the
       revision's, is held by ``s_axi_rready`` at 0 for 6 ACLK cycles. The
       held response must not change, and the ID read then returns the ID.

The pattern generator, both chain tracers (the scan shift simulation and
the pattern proof) and the SDC read-back read the edit table, which make
passes to them as ``ECO_EDITS``, and treat its spares as logic. Every other
spare stays as section 14.5 gives it. The tracers pass a gate whose other
inputs the shift values hold at their non-controlling value (``test_mode``
at 1, the tie nets at 0). The gates' ``test_mode`` inputs cannot be tested
stuck at 1, since ``test_mode`` is 1 through every shift and capture, and
the generator classes them blocked with that reason. The reach check leaves
out the spares of the table and runs on the ECO's layout. The patterns are
generated again on the ECO's netlist and proved, with the coverage bound of
98.0%.

The checks that the ECO adds or changes are listed below with the
bad-input cases under tests/cases on which each must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Passes when
     - Case
   * - base layers
     - no layer of the ECO's GDS below M1 differs from the base's
     - ``gds_base_changed``: a change of the gate layer, a layer that the
       kit's map does not name, V0 in one file only, a missing file, and a
       metal edit that must pass
   * - pattern generator
     - the spares of the table are logic, the chain passes the gate, and
       the gate's ``test_mode`` input stuck at 1 is blocked with its reason
     - ``atpg_eco_netlist``: a small netlist with an AO22 gate on a scan
       output and an edit of its logic, which must pass, and netlists or
       tables with the gate on ``scan_en``, a replaced pin left on its old
       net, the gate tied closed, a wrong function, a spare left out of the
       table, no table, a row of four columns and a missing table
   * - pattern proof, BIST injection, mutants, coverage
     - the table is read and agrees with the fault list
     - ``atpg_eco_table``: a missing table, a row of four columns, a spare
       that the netlist does not hold, and a spare in use that the fault
       list classes unused
   * - scan shift
     - every chain passes its gate
     - ``scan_broken``: the ECO's netlist without the table
       (``eco_untabled``), with one gate's ``test_mode`` input on its tie
       net (``gate_closed``), and with a row of four columns (``columns``)
   * - SDC read-back
     - no finding on a spare of the table is left out
     - ``sdc_eco_gate``: a spare gate in use in a loop and a spare
       flip-flop in use without a clock, both of which must be named, and a
       row of four columns
   * - spare reach
     - every function keeps the bound without the spares of the table
     - ``spare_reach_used``: tables that take the AND2 or both AO22 cells
       that the worst-placed logic cells depend on, a spare that the
       layout does not hold, a row of four columns, an output that is no
       ``PIN=NET``, and a missing table

15.6 Routing and what the ECO leaves
------------------------------------

The incremental router moves neighbouring nets and clock trunks as well,
even where their wires are marked fixed. The ECO therefore routes its nets
with every other wire of the base held, in the steps listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Work
   * - edit
     - flow/metal_edit.tcl reads the base's final database and applies the
       table by query. It lifts dont_touch on the spares, their tie nets and
       the base cells and nets that it reconnects, and sets it again after
       the edit. Every touched net loses its wires, and the patched DEF is
       written.
   * - route
     - flow/metal_route.tcl reads the patched DEF in a scratch session,
       makes every other signal net special, with its shapes copied as
       special wiring, and routes only the nets of the table on M2 to M7.
       As special wiring the held clock wires lose their double-spacing
       rule, so their wire shapes are widened there by the rule's extra
       spacing, and the routed nets keep the clock rule's spacing from
       them. The nets that the ECO adds (``eco_*``) are routed under that
       rule themselves and keep twice the minimum spacing from every base
       wire. The base nets that the table touches are routed by the default
       rule, as in the base. The router's own count at the end of this
       session includes the widened shapes and is not read; the check of
       the final step is.
   * - splice
     - scripts/def_splice.py puts only the wiring of the table's nets into
       the patched DEF.
   * - final
     - flow/metal_final.tcl checks placement, router DRC, antennas, supply
       connectivity and unrouted nets, and writes ``final.odb``,
       ``final.def`` and ``final.v``. A violation, an antenna net or an
       unrouted net fails the stage.
   * - compare
     - scripts/eco_compare.py compares the ECO's DEF with the base's and
       fails unless every component, pin, special net and net is the
       base's, except the nets of the table.
   * - extraction to views
     - extraction, timing, the GDS merge, the Liberty models, SDC, netlist
       and LEF abstract as for the base, and a byte comparison of the LEF
       abstract with the base's

The comparison of run 45 with the base is listed below, from its
comparison and final reports.

.. code-block:: text

   components 172693, unchanged 172693
   nets rerouted 60 of 60 in the table, nets in the ECO 53406, in the base 53384
   wire of the rerouted nets 2527.7 um, in the base 638.0 um, added 1889.7 um
   PASS: every base cell, pin and special net unchanged, nets changed only as the table says
   router violations 0
   antenna nets      0
   unrouted nets     0
   LEF abstract equal to the base, build/ttu/views/ttu.lef

The picture below shows the ECO of run 45, with the 22 spares in use in
yellow and the wires of its 60 nets in blue, each drawn wider than it is.

.. image:: ../runs/eco_spares.png
   :width: 480

What the ECO changes and what it leaves are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - ECO
   * - cells
     - nothing is placed, moved, sized, removed or swapped. The 22 spares of
       the table keep their masters, places and flavour and are reconnected.
   * - nets
     - the 60 nets of the table are routed again, 22 of them added. Every
       other net keeps its wires.
   * - layers
     - the wires and vias of those nets change, on M1 and above. No layer
       below M1 changes, and scripts/compare_gds.py
       (``make eco-check-base-layers``) fails on any change there.
   * - fill
     - stays as the base's, since no cell moves
   * - clock tree
     - its cells, places, sinks and wires stay the base's. No spare
       flip-flop or clock gate is used.
   * - pins, outline, LEF abstract
     - stay the base's

Drop and power change by the 22 spares alone.

15.7 Sign-off
-------------

The ECO signs off as the level ``ttu_eco``, configured in
signoff/ttu_eco.toml. It includes the locked ``ttu_eco.limits.toml``, a copy
of ``ttu.limits.toml``, so every target of release 1.5 holds. It reads the
patched sources under build/ttu_eco/sources, the synthesized patched RTL as
its synthesized netlist, and the ECO's DEF and GDS. Its [frozen] table
starts from the base's final DEF and keeps the kinds listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Kind
     - Held equal to the base
   * - ``base_layers``
     - the same cells in the same places, fill included
   * - ``pins``
     - the pin shapes
   * - ``pin_order``
     - each pin's edge and order along it
   * - ``outline``
     - die and core
   * - ``ports``
     - the port list
   * - ``clock_tree``
     - the tree's cells, places and sinks

The logic is not kept, because the ECO changes the function. Equivalence
with the patched RTL (section 15.5) stands in its place. The ECO's own
targets are listed below, beside every target of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - ``cells_added``, ``cells_removed``, ``cells_resized``,
       ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - at most 60, the nets of the table (section 15.6)

New wires can couple onto old ones, so the record of the ECO's layout gives
the worst path of each path class of run 41's record, among them cycles 3
and 4, the register inputs and the test outputs, beside run 41's.
At this level the own checks of section 12.2 run on the ECO's layout and
netlist with the edit table, and the base-layer comparison joins them. The
four-state reset simulation and the crossing order run at the base level
only, because the ECO's RTL differs from the base's in the identification
constant alone.

15.8 Procedure for a later ECO
------------------------------

A later metal-only ECO takes release 1.8 as its base, whose masks it must
not change. No spare of that base is in use. It follows the steps listed
below.

1. Write the RTL change, and the testbench change that tests it, as patches
   in eco/, in place of those of release 1.6. The base's rtl/, tb/ and
   model/ stay as they are. A change that software can see also raises the
   revision in ID bits [15:8].
2. Derive each edit from the base netlist, as section 15.3 does: evaluate
   the fan-in cones of the changed registers' D pins from the kit's Liberty
   functions, find the base's own nets for the new terms, and evaluate the
   edited cones against the intended function before the rows are
   written.
3. Choose the spares by their distance from the driver and loads, and from
   the cones of the classes with the least slack, with the reach bound kept
   once the spares in use are left out. AO22 cells are taken before AND2
   cells (section 15.4).
4. Write the rows into eco/edits.tsv in place of those of release 1.6.
5. Include ``flow/metal_eco.mk`` in the Makefile again and run ``make
   eco``. It builds the base up to its views, unchanged, then the patched
   sources and their synthesis, the edit, route, splice, final and
   comparison steps of section 15.6, extraction, timing, the GDS and the
   views.
6. Set ``nets_rerouted`` in signoff/ttu_eco.toml to the count of the
   comparison report.
7. Run ``make eco-equivalence``, ``make eco-scan-shift``,
   ``make eco-check-spare-reach`` and ``make eco-check-base-layers``, and
   the sign-off command on ``signoff/ttu_eco.toml`` with ``--only
   lock,design,bench``.
8. Sign off the level ``ttu_eco`` with its own checks, the patterns
   generated again on the ECO's netlist and proved included.
9. Hand over the ECO's views and patterns (integration notes, section
   11).

The runs of release 1.6 are run 45 (the ECO's layout with this edit
table), run 46 (the ECO's patterns) and run 47 (the release run); release
1.7 signed it off again in run 49. The timing, pattern and sign-off figures
of the level ``ttu_eco`` are those of their records in runs/.
