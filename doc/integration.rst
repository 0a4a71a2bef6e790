=============================
Almansa-TTU integration notes
=============================

.. figures of the sign-off run recorded in runs/

.. |signoff_run|          replace:: 52
.. |virus_power|          replace:: 239.4 mW
.. |rail_current|         replace:: 342 mA
.. |bump_current|         replace:: 22.8 mA
.. |block_drop_pct|       replace:: 1.33%
.. |block_ir_pct|         replace:: 1.66%
.. |parent_ir_pct|        replace:: 1.34%
.. |clk_arrival_slow|     replace:: 322.2 ps
.. |clk_arrival_typical|  replace:: 239.7 ps
.. |clk_arrival_fast|     replace:: 192.0 ps
.. |aclk_arrival_slow|    replace:: 329.6 ps
.. |aclk_arrival_typical| replace:: 246.0 ps
.. |aclk_arrival_fast|    replace:: 196.9 ps
.. |pattern_run|          replace:: 51
.. |pattern_count|        replace:: 4,661
.. |pattern_multi|        replace:: 625
.. |pattern_cycles|       replace:: 2,360,220
.. |pattern_time|         replace:: 11,801.1 us
.. |test_coverage|        replace:: 98.11% with the bist class, 97.64% without
.. |fault_coverage|       replace:: 95.40%
.. |sram_faults|          replace:: 4,106

Almansa-TTU, the VLAN tag translation unit, is delivered as one hard block,
``ttu``, on ASAP7. It holds two lookup lanes at 1.5 GHz, 20 SRAM macros and an
AXI4-Lite register port, and is placed in its parent as a single macro from the
views of section 8. Its ports and registers are specified in the Interface
document, and its structure, clocking and budgets in the specification. The
figures of the layout come from the sign-off run recorded in runs/ as run
|signoff_run|.

1 Placement of the block
========================

1.1 Outline
-----------

The outline of the block is listed below. The die is a whole number of the
kit's placement sites (0.054 um) and rows (0.270 um).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Size
     - Note
   * - die
     - 291.816 x 244.620 um
     - 71,384 um2, 5,404 sites by 906 rows
   * - core
     - 283.176 x 235.980 um
     - width 1.2 times the height
   * - core to die margin
     - 4.32 um on every side
     - inside the outline, holds the pin wires along the edges

1.2 Orientation
---------------

The block is placed in R0 (north), and its abstract declares no symmetry. The
parser interface then faces west and the downstream interface east, as the
data flows. The west and east pins lie on M4 and M6 and the south pins on M5
and M7, which are the kit's horizontal and vertical layers for those edges,
and the supply straps run north to south on M9. A rotated block would put
every pin and strap across its layer's direction.

1.3 Routing over the block
--------------------------

The abstract obstructs M1 to M8 over the whole die, so the parent routes no
signal across the block and takes its nets around it. On M9 only the block's
supply straps are open, and they are its VDD and VSS pins. The parent's one
connection over the block is therefore its bumps landing on those straps
(section 3). The straps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Value
   * - layer, direction
     - M9, north to south
   * - width
     - 1.6 um
   * - pitch
     - 5.44 um for each rail, VDD and VSS alternating 2.72 um apart
   * - count
     - 52 for each rail
   * - extent
     - from x = 4.88 um (VSS) to x = 286.64 um (VDD), and from y = 4.31 um
       to about y = 240.4 um

2 Pin map
=========

The 1,400 signal pins are listed below by group, with their edge, layer,
count and span. A span gives the first and last pin centre along the edge in
die coordinates, as y on the west and east edges and as x on the south edge.
The north edge carries no pin.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 10 34

   * - Group
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - ``prs0_*``, lane 0 parser
     - west
     - M4
     - 150
     - 122.36 to 155.72
   * -
     - west
     - M6
     - 149
     - 122.45 to 155.60
   * - ``prs1_*``, lane 1 parser
     - west
     - M4
     - 150
     - 88.91 to 122.27
   * -
     - west
     - M6
     - 149
     - 89.04 to 122.13
   * - ``dn0_*``, lane 0 downstream
     - east
     - M4
     - 165
     - 122.46 to 236.12
   * -
     - east
     - M6
     - 164
     - 122.83 to 235.79
   * - ``dn1_*``, lane 1 downstream
     - east
     - M4
     - 165
     - 8.51 to 122.12
   * -
     - east
     - M6
     - 164
     - 8.85 to 121.81
   * - ``s_axi_*`` except ``s_axi_aresetn``
     - south
     - M5
     - 53
     - 8.94 to 141.76
   * -
     - south
     - M7
     - 53
     - 10.19 to 140.50
   * - ``s_axi_aresetn``
     - south
     - M5
     - 1
     - 23.96
   * - ``aclk_out``
     - south
     - M7
     - 1
     - 143.06
   * - ``rst_n``
     - south
     - M5
     - 1
     - 144.30
   * - ``clk``
     - south
     - M7
     - 1
     - 145.94
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 17
     - 148.91 to 277.45
   * -
     - south
     - M7
     - 17
     - 152.91 to 281.49

Each pin is 0.48 um deep from the die edge and as wide as its layer's minimum
wire, 0.024 um on M4 and M5 and 0.032 um on M6 and M7. The 598 west pins lie
between the two macro rows, on a span of 66.8 um, with pins as close as
0.192 um on one layer.

3 Supplies
==========

3.1 Bump map
------------

The block is fed by one bump array on a 50 um pitch, VDD and VSS alternating
in both directions. The array is centred on the die, with 6 columns and 5
rows. The bump in column i and row j, counted from the south-west bump, lies
at x = 20.91 + 50 i um and y = 22.31 + 50 j um, and is VDD when i + j is even
and VSS when it is odd. That gives 15 bumps on each rail, with every 16 um pad
wholly inside the core (the specification, section 10.2).

Each pad covers two or three M9 straps of its own rail and connects to those
only. The block's IR drop was computed with ideal sources on those straps
under each pad, 4 um apart along each strap (172 points on VDD and 160 on
VSS). A parent with other bump positions changes the block's drop, which must
then be computed again.

3.2 Supply current
------------------

At the power-virus workload the block draws |virus_power| at 0.7 V and the
typical corner. Each rail carries |rail_current|, or |bump_current| a bump.
The figure rests on estimated SRAM power (section 9).

3.3 IR drop share
-----------------

The limit is a static drop of 3% of the supply on each rail at 1.25 times the
virus power, or 2.4% at the virus power, since static drop is linear in
current. The drops of the levels add, so the parent's share of each rail is
the limit less the block's own drop at the same load.

.. code-block:: text

   parent share at 1.25 times = 3%   - 1.25 x block drop at the virus power
   parent share at 1.0 times  = 2.4% -        block drop at the virus power

The block's worst rail is VDD, with |block_drop_pct| at the virus power and
|block_ir_pct| at 1.25 times. The parent therefore has |parent_ir_pct| at
1.25 times for every drop ahead of the block's M9 straps, bumps and pads
included.

4 Blockages and keep-outs
=========================

The parent adds no blockage inside the block. The obstructions of section 1.3
cover the band between the macro rows, the pair channels and the strips along
the west and east edges, which are the block's own placement and routing. The
margin of section 1.1 lies inside the outline, so the parent needs no halo
around the block, only access to the pins of the west, east and south edges on
their own layers.

5 Clocks
========

5.1 Clock ports
---------------

The parent supplies ``clk`` only. The clocks at the ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Clock
     - Port
     - func
     - shift
   * - ``clk``
     - in
     - 1.5 GHz (666.7 ps)
     - 200 MHz (5 ns)
   * - ``aclk``
     - none
     - ``clk`` divided by 2 inside the block, 750 MHz
     - ``clk``, through the test clock mux
   * - ``aclk_out``
     - out
     - ACLK forwarded, 750 MHz
     - ``clk`` forwarded, 200 MHz

ACLK is made by a divider register on ``clk`` and passes a test clock mux,
which selects ``clk`` while ``test_mode`` is 1. The muxed clock runs the
register port and leaves the block through a buffer as ``aclk_out``. The
register port's master must be clocked by ``aclk_out``, so that it runs on the
clock that the port uses. ``aclk_out`` stops low during an AXI reset (section
6).

5.2 Reference of the budgets
----------------------------

The port budgets count from the clock's mean arrival at the block's
registers, not from the ``clk`` pin. The mean is taken over the clock pins of
the rising-edge registers of that clock, without the SRAMs, the clock gates
and the divider. The hand-off constraints name as ``-reference_pin`` of each
input and output delay the register clock pin whose arrival is nearest that
mean. The mean arrivals are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock, mode
     - Slow
     - Typical
     - Fast
   * - ``clk``, func and shift
     - |clk_arrival_slow|
     - |clk_arrival_typical|
     - |clk_arrival_fast|
   * - ``aclk``, func
     - |aclk_arrival_slow|
     - |aclk_arrival_typical|
     - |aclk_arrival_fast|

The parent's clock tree takes the ``clk`` pin as a sink with this insertion
delay. A parent register that launches into an input gets the input delay
less the lag of its own clock behind that mean arrival, and one that captures
an output gets the output delay less its setup and less its clock's lead on
that mean arrival. Every minimum delay is 0. No input may therefore change
before the edge at the block's registers, and no parent register may need an
output held past it.

5.3 Budgets in func
-------------------

The parent's budgets in the functional mode are listed below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 36 12 16 16

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - parser
     - ``prsL_*`` in, ``prsL_bubble_req`` out
     - ``clk``
     - 435
     - 435
   * - downstream
     - ``dnL_*``
     - ``clk``
     -
     - 300
   * - register port
     - ``s_axi_*`` except ``s_axi_aresetn``
     - ``aclk``
     - 530
     - 530
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 530
     - 530

Case analysis holds ``scan_en`` and ``test_mode`` at 0 in this mode. The paths
from ``scan_in`` then carry a hold check but no setup check, because no scan
flip-flop selects its scan input, and they are timed for setup in shift.

5.4 Budgets in shift
--------------------

The parent's budgets in scan shift are listed below, in ps. They are 65%, 45%
and 40% of the 5 ns period, and the test pins keep 530 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 36 12 16 16

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - parser
     - ``prsL_*`` in, ``prsL_bubble_req`` out
     - ``clk``
     - 3250
     - 3250
   * - downstream
     - ``dnL_*``
     - ``clk``
     -
     - 2250
   * - register port
     - ``s_axi_*`` except ``s_axi_aresetn``
     - ``clk``
     - 2000
     - 2000
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 530
     - 530

``test_mode`` is held at 1 and ``scan_en`` is free, so shift and capture paths
are timed alike. The resets carry no external delay in either mode. They
enter synchronizers, and the block keeps each pin within 400 ps of its first
synchronizer stage.

6 Resets
========

Both resets are active low and asynchronous at the pins, and each passes a
two-stage synchronizer on ``clk``. ``clk`` must run while either is asserted.
The minimum lengths are listed below (the specification, section 8.2).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Reset
     - Minimum length
     - When
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - at any time after power-up
   * - ``s_axi_aresetn`` alone
     - 16 ``clk`` cycles
     - at any time after power-up
   * - both together
     - 16 ``clk`` cycles
     - at power-up, where both must be asserted together and may be
       released in either order

After ``rst_n`` rises, the block clears its tables for 256 cycles and then sets
STATUS.ready. Headers presented during the clearing are dropped. ACLK keeps
running through a core reset and stops in an AXI reset. What each reset
clears is given in the Interface document, section 9.

In an AXI reset alone the register port's master sees three edges of
``aclk_out``, the last by the sixth ``clk`` edge after ``s_axi_aresetn``
falls, and then none until ``aclk_out`` restarts at the fourth ``clk`` edge
after it rises. At the first two of those three edges, or all three when
``aclk_out`` rises at the first ``clk`` edge after the fall, the port's ready
and valid outputs can still show their values from before the reset. From
the stop on they are 0, and a transfer that met the reset is abandoned
without a response. The master must drive its VALID outputs low while
``s_axi_aresetn`` is low, as AXI requires, and a master held in reset by the
same input ignores the responses at those edges. After the restart the ready
outputs rise after the third edge of ``aclk_out``, and the first handshake
completes at the fourth. The edges are listed in the Interface document,
section 9.2.

At power-up ``aclk_out`` can make a few edges and is low from the seventh
``clk`` edge at the latest. The port's ready and valid outputs are 0 from then
until the port leaves reset, whatever their state at power-up, and
``aclk_out`` restarts at the fourth
``clk`` edge after ``s_axi_aresetn`` rises, whichever reset is released first,
with the edges of an AXI reset alone from then on. The edges are listed in the
Interface document, section 9.3.

7 Test interface
================

7.1 Scan
--------

The test pins are listed below with their values in each mode.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Pin
     - func
     - shift
     - Use
   * - ``test_mode``
     - 0
     - 1
     - test clock mux select, feeds ``clk`` to the ACLK domain, and enables
       the SRAM read bypass and observe registers
   * - ``scan_en``
     - 0
     - 1 to shift, 0 to capture
     - shift enable, and test enable of every clock gate
   * - ``scan_in[15:0]``
     - not selected
     - chain inputs
     - 16 chains
   * - ``scan_out[15:0]``
     - not used
     - chain outputs
     - 16 chains

Scan is full and shifts at 200 MHz. The 8,076 scan flip-flops are stitched by
placement into 16 chains of about equal length, 504 or 505 flip-flops each.
The exact lengths and order follow each build; the pattern file of section
7.3 gives them for the delivered netlist. The ACLK divider register is the one
flip-flop on no chain. It is clocked at the root of the tree, and in test mode
the mux passes ``clk`` around it. The synchronizer stages of both resets are
scan flip-flops loaded through their chains.

A chain whose path holds an odd number of inversions (QN outputs and
inverters between flip-flops) delivers its data inverted at ``scan_out``, and
the scan shift test reports which chains do. The SRAMs' chip enables are held
low while ``scan_en`` is 1, so the SRAMs are neither read nor written in
shift.

Each SRAM wrapper holds a bypass register, observe registers and the
collar's group registers on the chains (specification, section 7.5). While
``test_mode`` is 1 and a wrapper's bypass register holds 1, the wrapper's
read branches take its write data in place of the macro's output. The write
data come from registers that the scan load sets. The observe registers
capture the parity of each half of the macro's address, its enable and its
write enable. With ``test_mode`` at 0 the bypass is off and the observe
registers load 0, so the function is that of a block without them.

7.2 Memory BIST
---------------

The memory BIST runs a March C- over all 20 SRAMs in the functional mode and is
driven from the register port. The registers that it uses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Address
     - Register
     - Use
   * - 004
     - STATUS
     - bit 1 bist_busy, bit 2 bist_done
   * - 008
     - BIST_CONTROL
     - a write with bit 0 at 1 starts the run
   * - 00C
     - BIST_FAIL
     - [19:0] fail flag of macro m of lane L at bit 10 L + m

A run takes these steps:

1. Write 1 to BIST_CONTROL.
2. Read STATUS until bist_busy is 0 and bist_done is 1. The run takes 20,480
   ``clk`` cycles (13.7 us at 1.5 GHz) after the queue and pipelines drain.
3. Read BIST_FAIL. A passing run reads 0.
4. Insert the rules again, since the run leaves every SRAM at 0.

While bist_busy is 1, both ``prsL_bubble_req`` are 1 and new headers are
dropped and counted in ``DROPSL``. A start while the BIST is busy completes
with OKAY and has no effect, a start during a core reset completes with
SLVERR, and a core reset aborts a run (the Interface document, section 8).

7.3 Scan patterns
-----------------

The stuck-at patterns are delivered with the netlist as one text file,
``ttu.patterns``, in the format of the stuck-at scan tests document, section
4, with a fault list and a coverage report beside it. A tester applies them
as follows:

1. Power up with both resets asserted together for 16 ``clk`` cycles with
   ``clk`` running (section 6), release them in either order, then hold
   ``rst_n`` and ``s_axi_aresetn`` at 1 and ``test_mode`` at 1 for the whole
   test.
2. Run every tester cycle at 5 ns: the inputs change 0.5 ns into the cycle,
   the outputs are strobed at 4.5 ns, and ``clk`` rises at the end of the
   cycle and falls 2.5 ns into the next.
3. For each pattern in order, shift its load in over 505 cycles with
   ``scan_en`` at 1 and the file's ``shift_pins`` on every other input, while
   ``scan_out`` is compared with the previous pattern's unload. Then apply
   its capture cycles with ``scan_en`` at 0, the force line on the inputs and
   the measure line compared on the outputs, X as don't care.
4. After the last pattern, shift 505 more cycles of zeros to unload it.

Each pattern's load also sets the bypass register of every SRAM wrapper. A
wrapper whose bypass register is loaded with 1 gives its read branches the
write data of the load in place of the macro's output, so the patterns need
no SRAM contents known in advance (specification, section 7.5). The table
subtables' lookup branches keep their read data direct, and the patterns
that reach the logic behind them write a word and read it back, so they
write their own words too. The memory BIST therefore need not run before
the scan test.

With ``test_mode`` at 1, ``scan_en`` at 0 and every bypass register at 0, as
after a reset before any scan load, the wrappers read the macros as before.
The block then runs its function on ``clk`` with the register port clocked
by ``clk`` (section 5.1).

Pattern 0 is the chain test; a failure there points at the chains, the scan
enable or the clock rather than at the logic. The figures of the patterns
are listed below (run |pattern_run|).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - chains and lengths
     - 16, 4 of 504 and 12 of 505 flip-flops
   * - patterns, of which three-capture
     - |pattern_count|, |pattern_multi|
   * - tester cycles and time at 200 MHz
     - |pattern_cycles|, |pattern_time|
   * - stuck-at test coverage, collapsed
     - |test_coverage|
   * - stuck-at fault coverage, collapsed
     - |fault_coverage|

The patterns do not test the SRAMs' insides and the bypass mux legs that
only the March test reaches, which the memory BIST of section 7.2 covers;
transition and path-delay faults; the ACLK divider register, which is on no
chain; or the |sram_faults| faults of logic that only an SRAM's inputs
observe or that only known read data reach, beyond those that the
three-capture patterns (a write, a read of the same word and a capture of
the logic behind it) detect. The expected values rest on the SRAMs'
behavioural models and on zero-delay simulation of the netlist.

8 Views
=======

8.1 Files
---------

The hand-off views are made by ``make views`` into ``build/ttu/views/``. They
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``ttu_func_slow.lib``
     - timing model, func, SS at 0.63 V and 100 C
   * - ``ttu_func_typical.lib``
     - timing model, func, TT at 0.70 V and 25 C
   * - ``ttu_func_fast.lib``
     - timing model, func, FF at 0.77 V and 0 C
   * - ``ttu_shift_slow.lib``
     - timing model, shift, SS
   * - ``ttu_shift_fast.lib``
     - timing model, shift, FF
   * - ``ttu.lef``
     - abstract with pins, supply straps and obstructions
   * - ``ttu.v``
     - final netlist with scan chains
   * - ``ttu.spef``
     - parasitics of the routed block, for every corner, because the kit has
       one set of extraction rules
   * - ``ttu_func.sdc``, ``ttu_shift.sdc``
     - the block's constraints of each mode, with the reference pins of
       section 5.2 written out
   * - ``ttu.gds``
     - the final layout merged with the kit's cell layouts

Each timing model is written in a session with its corner alone, because a
session with several corners gives every model the slow corner's
clock-to-output. The models are written without the driving cell of the
block's constraints, so their input arcs start at the pin and the parent
times its own drivers.

8.2 Rules for the views
-----------------------

The views were checked against flat timing of the netlist and parasitics,
which gave the rules below.

* The models' delay arcs carry no derate, while their setup and hold checks
  carry the block's derates. The parent derates this cell's delays by 5% early
  and late, as it does every cell's, and leaves its checks alone. With that,
  the outputs matched flat timing within 0.6 ps. Without it they were up to
  24 ps optimistic for setup and for hold.
* The hand-off constraints name internal register clock pins as
  ``-reference_pin``, so they serve with the netlist and parasitics, and not
  with the timing model.
* In func the model writer leaves the divided, forwarded ``aclk_out`` without
  an arc from ``clk``. The view script adds one from arrivals measured over
  clock slew and load, carrying no derate like the model's other arcs.

9 Estimates
===========

The SRAMs have only a typical Liberty view. Every arc of a timing model that
passes through an SRAM therefore rests on that view, and is an estimate. Every power
figure, and the IR drop and currents of section 3, rest on the same view and on
the specification's SRAM read powers of 6 mW for each 256x128 macro and 9 mW
for each 2048x39 macro, so they are estimates as well.

10 Spare cells
==============

10.1 Place and count
--------------------

The block carries spare cells, so that a fault found after the base masks
are made can be fixed inside it by changing metal and via masks only (the
specification, section 14). Their outputs drive nothing, so the function
is that of a block without them.

Every spare instance name starts with ``spare_`` and then names its cluster
and cell (``spare_c07_nand2``). Each cluster holds two inverters, two
buffers, a NAND2, a NOR2, an AND2, an OR2, an XOR2, an AOI21, an OAI21, two
AO22, a scan flip-flop, a flip-flop and a clock gate, all LVT, and a tie-low
cell that holds every one of their inputs low. The clusters stand on a grid
over the band between the macro rows, the pair and action channels, the
bays and the east strip, so that every logic cell lies within the reach
bound of a spare of each function. The cells are placed locked and marked
dont_touch, and every layout stage checks that they stay as placed. The
specification
gives the cells and their masters in its section 14.1, the bound in its
section 14.2, and the clusters, cells and area of each region in its
section 14.3.

The spare flip-flops are on no scan chain, so the chains keep the lengths of
section 7.1, and the coverage report counts the spares' faults in a class of
their own, outside the denominators of the test and fault coverage (the
specification, section 14.6).

10.2 What a fix changes
-----------------------

The spares sit on the rows and rails of the block's own grid, as every cell
does, so they add no supply, pin or strap. The outline and obstructions of
section 1, the pin map of section 2 and the LEF abstract are those of a block
without them, and a spare adds no arc to the timing models. Their leakage
and the utilization with them are given in the specification, section 14.4.

A fix that uses the spares is made on the block's own database and keeps
the base masks. For the parent, the netlist, the SPEF and the timing models
change, and the GDS changes in its metal and via layers only. The LEF
abstract, the pins and the outline do not change, so the parent's
floorplan, its routing around the block and its bumps stand as they are.
The parent cannot reach the spares itself, because the abstract obstructs
M1 to M8 over the whole block (section 1.3). Where a fix adds a spare
flip-flop to a chain, the patterns are delivered again with the new chain
lengths (section 7.3).

11 Metal-only ECO releases
==========================

11.1 Views handed over again
----------------------------

A metal-only ECO changes the block's function within its base masks, as
section 10.2 describes. Releases 1.6 and 1.7 were such an ECO on the base
layout of release 1.5 (the specification, section 15). Release 1.8 is a new
base layout, handed over as sections 8 and 12 give, and a later ECO starts
from it. An ECO's views are made by ``make eco`` into
``build/ttu_eco/views/`` under the file names of section 8.1, and its
patterns by ``make eco-patterns`` into ``build/ttu_eco/patterns/``. The
parent receives again the views listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - Files
     - Change
   * - netlist
     - ``ttu.v``
     - the spare cells that the ECO uses connected into the logic
   * - parasitics
     - ``ttu.spef``
     - extracted again, with the ECO's nets
   * - timing models
     - ``ttu_func_slow.lib``, ``ttu_func_typical.lib``,
       ``ttu_func_fast.lib``, ``ttu_shift_slow.lib``,
       ``ttu_shift_fast.lib``
     - written again from the ECO's netlist and parasitics, each corner in
       a session of its own, with the rules of section 8.2
   * - constraints
     - ``ttu_func.sdc``, ``ttu_shift.sdc``
     - written again from the ECO's layout, with the reference pins of
       section 5.2
   * - GDS
     - ``ttu.gds``
     - changed in the metal and via layers from M1 up only
   * - patterns
     - ``ttu.patterns``, with its fault list and coverage report
     - generated again on the ECO's netlist (section 7.3)

11.2 What stays
---------------

The items listed below are those of the base and do not change in an ECO
release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Base
   * - LEF abstract
     - ``ttu.lef``, equal to the base's byte for byte
   * - pins
     - the pin map of section 2, with every pin's shape, layer, edge and
       order
   * - outline
     - the die and core of section 1.1
   * - base layers
     - every layer of the GDS below M1
   * - supplies and obstructions
     - the M9 straps, the bump map and the obstructions of sections 1.3
       and 3.1

The parent's floorplan, its routing around the block and its bumps
therefore stand as they are. Every layer of the ECO's GDS below M1 is the
base's, shape for shape, so the base masks made for release 1.5 serve the
ECO and only the metal and via masks from M1 up are made again. CI and the
ECO's sign-off compare the two GDS files layer by layer and fail on any
change below M1 (``make eco-check-base-layers``), and ``make eco`` fails
unless the LEF abstract equals the base's.

11.3 What the parent sees
-------------------------

The changes of release 1.6 at the ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port or register
     - Release 1.6
   * - ``scan_out[15:0]``
     - 0 while ``test_mode`` is 0, so in func the outputs do not switch and
       carry no timed path. In shift they show the chains as before, with
       the budgets of section 5.4.
   * - ID
     - bits [15:8] hold the revision of release 1.6 (Interface, section
       6.2)

The chains keep their lengths and order (section 7.1), and the tester
applies the new pattern file as section 7.3 gives. The ECO adds 22 spare cells
and changes no supply, so the block's current and IR drop change by those
gates alone. The ECO's sign-off measures the drop again, and the parent's
share of section 3.3 follows from that figure.

12 Hand-off package
===================

12.1 Files
----------

``make handoff``, run after ``make signoff``, copies the block's files into
``build/handoff/ttu/``, with a manifest beside them. It builds nothing, and
with any input missing or empty it fails with each such file named and
writes no folder at all. The files are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - File
     - Content
     - Corner, mode
     - Use by the parent
   * - ``ttu.gds``
     - the final layout merged with the kit's cell layouts
     - every corner and mode
     - merged into the chip's layout for DRC, LVS and the masks
   * - ``ttu.lef``
     - abstract with pins, supply straps and obstructions
     - every corner and mode
     - floorplan, routing around the block and bumps (sections 1 to 4)
   * - ``ttu.v``
     - final netlist with scan chains
     - every corner and mode
     - chip netlist, and flat timing with the parasitics and constraints
   * - ``ttu_func_slow.lib``
     - timing model
     - SS, func
     - timing of the chip with the block as one cell (section 8.2)
   * - ``ttu_func_typical.lib``
     - timing model
     - TT, func
     - as above
   * - ``ttu_func_fast.lib``
     - timing model
     - FF, func
     - as above
   * - ``ttu_shift_slow.lib``
     - timing model
     - SS, shift
     - as above
   * - ``ttu_shift_fast.lib``
     - timing model
     - FF, shift
     - as above
   * - ``ttu_slow.spef``, ``ttu_typical.spef``, ``ttu_fast.spef``
     - parasitics of the routed block, the sign-off command's extraction
       of each corner
     - SS, TT, FF, both modes
     - flat timing of the block's netlist inside the chip
   * - ``ttu_func.sdc``, ``ttu_shift.sdc``
     - the block's constraints with the reference pins of section 5.2
     - every corner, func and shift
     - flat timing with the netlist and parasitics, and the port budgets
       of sections 5.3 and 5.4
   * - ``ir_VDD.png``, ``ir_VSS.png``
     - map of the static drop of each rail at the virus power
     - TT, func
     - the parent's share of the IR drop limit (section 3.3)
   * - ``ir_worst_regions.rst``
     - the worst regions of each rail, with what lies there
     - TT, func
     - as above, and the bump map's check against the hot spots
   * - ``ttu.patterns``
     - stuck-at scan patterns with the chains' lengths and order
     - tester timing of section 7.3, shift
     - the tester's program (section 7.3)
   * - ``faults.txt``
     - fault list with the class and detecting pattern of each fault
     - shift
     - diagnosis of failing patterns, and the chip's fault grading
   * - ``coverage.rpt``
     - coverage by fault class
     - shift
     - the chip's test coverage figures (section 7.3)
   * - ``signoff.log``
     - the sign-off command's report, ending in the ``SIGNOFF`` line
     - every corner, both modes
     - record of the block's sign-off
   * - ``signoff_summary.log``
     - one line for each of the project's own checks and the verdict
     - every corner, both modes
     - as above
   * - ``MANIFEST.txt``
     - size and SHA-256 of every file, release and tools (section 12.2)
     -
     - check of the delivery

The view folder's ``ttu.spef`` is not in the package. It is the flow's own
extraction, which ``flow/extract.tcl`` makes with the extractor, the kit's
rules at model index 0 and the cut resistances that the sign-off command
uses, and the timing models are written from it. The package carries the
sign-off command's files instead, since sign-off's timing ran on those. The
kit has one set of extraction rules, so the three corner files are equal.
The view's ``ttu.spef`` equals ``SS.spef`` of the sign-off output apart from
its ``*DATE`` line. ``make handoff`` compares the two files in the same way and fails
when they differ, because the timing models would then not match the
parasitics handed over.

12.2 Manifest
-------------

``MANIFEST.txt`` is plain text in four parts, listed below in order.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Part
     - Lines
   * - Release
     - the commit of the checkout that ran ``make handoff``
       (``git rev-parse HEAD``), and whether that checkout had uncommitted
       changes
   * - Sign-off
     - the last ``SIGNOFF`` line of ``signoff.log`` and the verdict line of
       ``signoff_summary.log`` (``PASS: N checks`` or ``FAIL: ...``), as
       written. A package handed over without sign-off carries its
       ``FAIL`` lines. A log without such a line fails the hand-off.
   * - Tools
     - each tool of the Tools document, section 1, with its version command
       and the first line that it printed. A tool that is not installed
       fails the hand-off, except rumur, on which no file of the package
       rests, which is written as not on the path.
   * - Files
     - one line a file: its name, size in bytes, SHA-256 and the build file
       that it was copied from

The parent checks a delivery by the size and SHA-256 of each file against
the manifest.
