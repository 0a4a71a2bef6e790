=====================
Almansa-TTU interface
=====================

Almansa-TTU presents a parser interface on the west edge, a downstream
interface on the east edge, and an AXI4-Lite register port, the test pins,
the clock and the resets on the south edge. Each lookup lane has its own
parser and downstream ports, and in port names L stands for the lane, 0 or 1.
All ports exist whatever ``LANES`` is. With ``LANES`` = 1, lane 1's outputs are
0 and its inputs are not read.

1 Ports
=======

1.1 Parser interface
--------------------

The parser ports of each lane are listed below. They are sampled and driven
on the rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``prsL_valid``
     - in
     - 1
     - a header is presented in this cycle
   * - ``prsL_window``
     - in
     - 256
     - the first 32 bytes of the frame, byte i on bits [8i+7:8i]
   * - ``prsL_port``
     - in
     - 7
     - ingress port
   * - ``prsL_ntags``
     - in
     - 2
     - number of VLAN tags: 0, 1, 2, or 3 for more than two, which is handled
       as 2
   * - ``prsL_otag``
     - in
     - 16
     - TCI of the outer tag, {PCP[15:13], DEI[12], VID[11:0]}, read when
       ``prsL_ntags`` is not 0. Bits [15:12] are not used, because the edit
       takes the tag contents from the window.
   * - ``prsL_itag``
     - in
     - 16
     - TCI of the inner tag, read when ``prsL_ntags`` is 2 or 3. Bits
       [15:12] are not used, as for ``prsL_otag``.
   * - ``prsL_bubble_req``
     - out
     - 1
     - registered, asks the parser for idle cycles (section 5)

1.2 Downstream interface
------------------------

The downstream ports of each lane are listed below. All are driven from
registers on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``dnL_valid``
     - out
     - 1
     - an edited header is presented in this cycle
   * - ``dnL_window``
     - out
     - 320
     - the edited first 40 bytes, byte i on bits [8i+7:8i]
   * - ``dnL_length_delta``
     - out
     - 5
     - change of the header length in bytes, two's complement, -8 to +8
   * - ``dnL_hit``
     - out
     - 1
     - a rule matched
   * - ``dnL_drop``
     - out
     - 1
     - drop flag of the action
   * - ``dnL_mark``
     - out
     - 1
     - mark flag of the action

``dnL_window``, ``dnL_length_delta``, ``dnL_hit``, ``dnL_drop`` and ``dnL_mark``
are defined only while ``dnL_valid`` is 1.

1.3 Register port
-----------------

The register port is an AXI4-Lite slave with a 12-bit address and 32-bit data,
clocked by ACLK, which is ``clk`` divided by two inside the block and driven out
on ``aclk_out``. Its ports are listed below. The master is clocked by
``aclk_out``.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 44

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axi_awaddr``
     - in
     - 12
     - write address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - write strobes, which must be 4'b1111
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - write response, 0 OKAY or 2 SLVERR
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - read address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - read response, 0 OKAY or 2 SLVERR
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - read data handshake
   * - ``aclk_out``
     - out
     - 1
     - ACLK, the clock of the register port

1.4 Clock, resets and test
--------------------------

The remaining ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.5 GHz in functional operation, 200 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``s_axi_aresetn``
     - in
     - 1
     - register port reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - 1 while the scan chains shift, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, bit i for chain i
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, bit i for chain i, 0 while ``test_mode`` is 0

The reset inputs pass synchronizers inside the block, and their minimum
lengths are given in the specification, section 8.2.

Every flip-flop but the ACLK divider register is on a scan chain. The chains
and their lengths are given in the specification, section 7.4.

Each scan output is the end of its chain ANDed with ``test_mode``, so it is 0
in functional operation and shows its chain in shift and capture. This holds
from the metal-only ECO of release 1.6 on (specification, section 15).
Release 1.5 and earlier drive each scan output from the end of its chain in
every mode.

2 Port timing
=============

The external delays that the block is built for are listed below, for the
functional mode at 1.5 GHz. Minimum delays are 0 throughout.

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 20 20

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - parser
     - ``prs*``
     - ``clk``
     - 435 ps
     - 435 ps
   * - downstream
     - ``dn*``
     - ``clk``
     -
     - 300 ps
   * - register port
     - ``s_axi_*``
     - ``aclk``
     - 530 ps
     - 530 ps
   * - test
     - ``scan_*``, ``test_mode``
     - ``clk``
     - 530 ps
     - 530 ps

In scan shift at 200 MHz the same interfaces are given 65%, 45% and 40% of
the 5 ns period, and the test pins 530 ps. Every port is driven by a
BUFx4_ASAP7_75t_L and loaded with 4 fF. The resets are asynchronous and carry
no external delay.

In the functional mode ``scan_in`` keeps only its hold check. With ``scan_en``
at 0 no flip-flop selects its scan input, so the setup check from ``scan_in``
is not applied, and scan shift times these paths at the 530 ps budget
(specification, section 7.4).

Inside the block each input other than ``clk`` drives a buffer of its own,
and each output is driven by one (specification, section 9.6).

3 Headers and lookups
=====================

3.1 Header
----------

A header is presented by setting ``prsL_valid`` for one cycle, with the window,
port, tag count and TCIs in the same cycle. A header can be presented in
every cycle. The block takes the keys from ``prsL_otag`` and ``prsL_itag`` and
the tags that it edits from the window. With two or more tags the outer tag
(bytes 12 to 15 of the window) is the S-tag and the inner tag (bytes 16 to 19)
the C-tag. With one tag, that tag (bytes 12 to 15) is the C-tag and there is
no S-tag. The parser must present the same tags in the TCI ports and in the
window.

3.2 Keys
--------

Each header forms one 32-bit key of each type, as listed below. Bit 31 is the
entry-valid bit, so an all-zero way of a bucket is empty.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Type
     - Key
     - Probed when
   * - single
     - {1'b1, port[6:0], otag[11:0], 12'b0}
     - ``prsL_ntags`` is 1, 2 or 3
   * - double
     - {1'b1, port[6:0], otag[11:0], itag[11:0]}
     - ``prsL_ntags`` is 2 or 3

Here port, otag and itag stand for ``prsL_port``, ``prsL_otag`` and
``prsL_itag``. A double-tagged header thus probes the single type with its
S-VID, and a single-tagged header with its only VID. An untagged header probes
nothing.

3.3 Hash functions
------------------

Four hashes are taken from each key. Bit i of hash h is the parity of the key
ANDed with mask M[16h + i]. The hashes and their use are listed below. Each
type applies the same hashes to its own key and owns its own macros.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Hash
     - Width
     - Use
   * - h0
     - 13
     - filter bank A: row = h0[12:5], counter = h0[4:0]
   * - h1
     - 13
     - filter bank B: row = h1[12:5], counter = h1[4:0]
   * - h2
     - 8
     - bucket row of subtable 0
   * - h3
     - 8
     - bucket row of subtable 1

Counter c of a filter row occupies row bits [4c+3:4c]. Way w of a bucket row
occupies bits [32w+31:32w].

The masks are listed below in hexadecimal. M[n] is state n + 1 of the 32-bit
xorshift generator x ^= x << 13, x ^= x >> 17, x ^= x << 5 started at
9E37_79B9. Masks that no hash uses are 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Bit i
     - h0, M[i]
     - h1, M[16 + i]
     - h2, M[32 + i]
     - h3, M[48 + i]
   * - 0
     - 510C_4619
     - 0E78_EA8A
     - BD58_BA6B
     - 7D65_29DB
   * - 1
     - E02E_553E
     - 761D_C0DE
     - E8A4_6341
     - D39A_9B74
   * - 2
     - 7BB9_8F3A
     - 0ECA_9C7D
     - FD42_55C7
     - 9E7F_3ACE
   * - 3
     - 0183_A8B5
     - F5E7_493F
     - 48A7_297A
     - 5DFE_0DFD
   * - 4
     - E633_6D1F
     - 84D4_4CBF
     - 1C8F_C87E
     - 147D_987D
   * - 5
     - F989_D237
     - A536_E9DE
     - 558F_2D7E
     - 493F_1344
   * - 6
     - BA25_29D0
     - 79AF_AED8
     - B436_18AE
     - C1AF_1B0F
   * - 7
     - FCFB_EDBF
     - 02E9_F4A2
     - 935F_84DF
     - 7B13_A768
   * - 8
     - A8C5_EE39
     - B3C8_F91C
     -
     -
   * - 9
     - B55A_53B8
     - 318E_C249
     -
     -
   * - 10
     - 1A88_A9EE
     - D135_43EA
     -
     -
   * - 11
     - F918_A8B4
     - 504F_D68E
     -
     -
   * - 12
     - 6DC5_88D3
     - F956_3BE1
     -
     -

3.4 Lookup result
-----------------

A probed type passes its filter when both of its counters, the one that h0
selects in bank A and the one that h1 selects in bank B, are not 0. Only a type
that passes compares its key with the four ways of each of its two bucket
rows. A way matches when it equals the key in all 32 bits.

Within a type, a match in subtable 0 wins over one in subtable 1, and a lower
way wins over a higher one. A double-type match wins over a single-type
match. The winning match reads its type's action bank at the slot
{subtable, bucket[7:0], way[1:0]}, and ``dnL_hit`` is 1.

Every header that has no match, whether untagged, filtered out or missed in
the buckets, takes the default action (section 6.5) with ``dnL_hit`` at 0.

3.5 Output and latency
----------------------

A header presented in cycle n appears on the east ports of its lane in cycle
n + 8, with ``dnL_valid`` at 1 for that one cycle. The latency is the same for
every header, hit or miss, so the headers leave in the order that they
arrived. A header is edited whatever its drop flag.

3.6 Headers that are not looked up
----------------------------------

Headers presented in the cases below give no output, so ``dnL_valid`` stays 0
in their slot.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Header
     - Counted in
   * - core in reset
     - ignored
     - nothing
   * - clear sequence after a core reset, 256 cycles (STATUS.ready at 0)
     - dropped
     - ``DROPSL``
   * - BIST requested or running (STATUS.bist_busy at 1)
     - dropped
     - ``DROPSL``

Every other header is looked up and counted in ``LOOKUPSL``, and a header that
hits is also counted in ``HITSL``. ``LOOKUPSL`` and ``DROPSL`` advance when the
header is accepted or dropped at the input registers, and ``HITSL`` when a
header that hit passes the action read, not when the header leaves on the
east ports. The first and last headers dropped around the start and end of
these periods are not fixed to a cycle. Each header around
them is either looked up in full or dropped in full.

4 Action word and tag edit
==========================

4.1 Action word
---------------

The 39-bit action word is laid out as listed below. The same layout is used
in the action banks, in the commands and in the default action.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [11:0]
     - C VID
   * - [14:12]
     - C PCP
   * - [15]
     - C DEI
   * - [27:16]
     - S VID
   * - [30:28]
     - S PCP
   * - [31]
     - S DEI
   * - [33:32]
     - C operation
   * - [35:34]
     - S operation
   * - [36]
     - TPID of S-tags that the action writes, 0 for 88A8, 1 for 8100
   * - [37]
     - drop flag, copied to ``dnL_drop``
   * - [38]
     - mark flag, copied to ``dnL_mark``

An operation field holds 0 for keep, 1 for push, 2 for pop and 3 for rewrite.

4.2 Tag edit
------------

The output tag list is the S part followed by the C part. The tags used in
the edit are named as listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Name
     - Tag
   * - s
     - the incoming S-tag, unchanged
   * - c
     - the incoming C-tag, unchanged
   * - S
     - a new S-tag, TPID by bit 36, TCI {S PCP, S DEI, S VID}
   * - C
     - a new C-tag, TPID 8100, TCI {C PCP, C DEI, C VID}
   * - c'
     - the incoming C-tag's TPID with TCI {C PCP, C DEI, C VID}

The S operation gives s for keep, S followed by s for push, nothing for pop
and S in place of s for rewrite. The C operation gives c for keep, C followed
by c for push, nothing for pop and c' for rewrite. A tag that does not exist
in the header is left out, so a rewrite of a missing tag gives nothing.

Every pair of operations is listed below for each number of incoming tags,
with the output tag list in order and the length change in bytes. Three or
more tags are handled as two, and the third tag stays in the payload.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - S op
     - C op
     - 0 tags
     - 1 tag (c)
     - 2 tags (s c)
   * - keep
     - keep
     - none, 0
     - c, 0
     - s c, 0
   * - keep
     - push
     - C, +4
     - C c, +4
     - s C c, +4
   * - keep
     - pop
     - none, 0
     - none, -4
     - s, -4
   * - keep
     - rewrite
     - none, 0
     - c', 0
     - s c', 0
   * - push
     - keep
     - S, +4
     - S c, +4
     - S s c, +4
   * - push
     - push
     - S C, +8
     - S C c, +8
     - S s C c, +8
   * - push
     - pop
     - S, +4
     - S, 0
     - S s, 0
   * - push
     - rewrite
     - S, +4
     - S c', +4
     - S s c', +4
   * - pop
     - keep
     - none, 0
     - c, 0
     - c, -4
   * - pop
     - push
     - C, +4
     - C c, +4
     - C c, 0
   * - pop
     - pop
     - none, 0
     - none, -4
     - none, -8
   * - pop
     - rewrite
     - none, 0
     - c', 0
     - c', -4
   * - rewrite
     - keep
     - none, 0
     - c, 0
     - S c, 0
   * - rewrite
     - push
     - C, +4
     - C c, +4
     - S C c, +4
   * - rewrite
     - pop
     - none, 0
     - none, -4
     - S, -4
   * - rewrite
     - rewrite
     - none, 0
     - c', 0
     - S c', 0

A tag is written in byte order TPID[15:8], TPID[7:0], TCI[15:8], TCI[7:0]. The
output window is built from the input window as follows, with n_in incoming
tags (0, 1 or 2) and n_out output tags:

* bytes 0 to 11 are input bytes 0 to 11,
* bytes 12 to 12 + 4 n_out - 1 hold the output tag list,
* the following bytes are input bytes 12 + 4 n_in to 31, in order,
* the bytes after those, up to byte 39, are 0.

``dnL_length_delta`` is 4 (n_out - n_in).

5 Bubble request
================

The block raises ``prsL_bubble_req`` when lane L needs idle cycles to apply rule
commands, during a core reset and the clear sequence, and while the BIST is
requested or running. The conditions are given in the specification,
section 5.4.

While ``prsL_bubble_req`` is 1, the parser must leave ``prsL_valid`` at 0 in at
least one cycle of every 4 consecutive cycles. Every command then completes
in each lane within 55 cycles of reaching the head of that lane's queue, or of
the end of the BIST run that held it, whichever is later. A core reset extends
the bound, because a command that reaches the head during the clear sequence
after a core reset waits until the sequence ends. A parser that ignores the
request only delays commands, and the queue may then fill (section 7.3).

A header presented while ``prsL_bubble_req`` is 1 is looked up as usual, except
in the cases of section 3.6.

6 Register port
===============

6.1 Transfers
-------------

The slave holds at most one write and one read. ``s_axi_awready`` is 1 while
no write address is held and no write response is pending, and
``s_axi_wready`` is 1 while no write data is held and no write response is
pending. A write takes effect in the ACLK cycle in which both its address and
its data are held, and ``s_axi_bvalid`` rises at the end of that cycle.
``s_axi_arready`` is 1 while no read response is pending, and ``s_axi_rvalid``
rises at the end of the cycle in which the read address is accepted. The
channels never wait on the core, and a command write to a full queue
completes at once (section 7.3).

Addresses are byte addresses of 32-bit registers. An address whose two low
bits are not 0 is not in the map. An error response has no effect, and an
error read returns 0.

6.2 Register map
----------------

The registers are listed below, at hexadecimal byte addresses. Every bit not
named reads 0 and is ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Address
     - Name
     - Access
     - Content
   * - 000
     - ID
     - RO
     - {16'h5454, revision[7:0], LANES[7:0]}
   * - 004
     - STATUS
     - RO, W1C
     - state and sticky errors (section 6.3)
   * - 008
     - BIST_CONTROL
     - WO
     - [0] start (section 8)
   * - 00C
     - BIST_FAIL
     - RO
     - [19:0] fail flag of macro m of lane L at bit 10 L + m
   * - 020
     - CMD_KEY
     - RW
     - key of the next command
   * - 024
     - CMD_ACTION
     - RW
     - action[31:0] of the next command
   * - 028
     - CMD_CONTROL
     - WO
     - queues a command (section 7.1)
   * - 030
     - DEFAULT_LO
     - RW
     - default action[31:0] (section 6.5)
   * - 034
     - DEFAULT_HI
     - RW
     - [6:0] default action[38:32] (section 6.5)
   * - 040 + 10 L
     - LOOKUPSL
     - RO
     - headers of lane L looked up
   * - 044 + 10 L
     - HITSL
     - RO
     - headers of lane L that hit
   * - 048 + 10 L
     - DROPSL
     - RO
     - headers of lane L dropped

ID bits [15:8] hold the revision of the layout, listed below with the ID
that two lanes read.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Layout
     - Revision
     - ID, two lanes
   * - base layout, release 1.5
     - 8'h01
     - 5454_0102
   * - metal-only ECO, release 1.6
     - 8'h02
     - 5454_0202
   * - base layout, release 1.8
     - 8'h03
     - 5454_0302

The macro numbering m of BIST_FAIL is given in the specification, section 4.
BIST_FAIL and the counters are core registers. The three counters of each lane
are 32 bits wide, wrap, and are cleared by a core reset. A read of
BIST_CONTROL or CMD_CONTROL, which are write-only, returns 0 with OKAY, or
SLVERR during a core reset.

6.3 STATUS
----------

The STATUS fields are listed below. Writing 1 to bit 3 or 4 clears it, and
writing 0 leaves it.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bit
     - Name
     - Meaning
   * - 0
     - ready
     - the core is out of reset and its clear sequence has ended
   * - 1
     - bist_busy
     - 1 from the start request to the end of the run, the drain of the
       pipelines and of the commands queued before the start included
   * - 2
     - bist_done
     - a BIST run has ended, set 4 ``clk`` cycles after the run's last
       read and cleared by the next start or a core reset
   * - 3
     - cmd_error
     - sticky, a command failed its check (section 7.2)
   * - 4
     - queue_overflow
     - sticky, a command was written to a full queue. Only a write that
       would otherwise be queued sets it, that is one with all four strobes,
       an operation other than 0, and the core out of reset.
   * - 5
     - queue_empty
     - both lanes have applied every queued command
   * - [11:8]
     - queue_count
     - commands in the queue, 0 to 8
   * - 16
     - core_in_reset
     - the core is in reset

A STATUS read whose address is accepted after a write's response reflects
that write, because the core takes each request at the ``clk`` edge after
the ACLK edge at which the write takes effect.

6.4 Error responses
-------------------

The transfers listed below complete with SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Note
   * - a read or write of an address not in the map
     - lane 1's counters are not in the map when ``LANES`` is 1
   * - a write with ``s_axi_wstrb`` other than 4'b1111
     -
   * - a write to ID, BIST_FAIL or a counter
     -
   * - a CMD_CONTROL write with operation 0
     - nothing is queued
   * - a CMD_CONTROL write to a full queue
     - nothing is queued, STATUS.queue_overflow is set
   * - during a core reset, a read or write of CMD_CONTROL or BIST_CONTROL, a
       STATUS write with bit 3 set, and a read of BIST_FAIL or a counter
     - section 9.1

6.5 Default action
------------------

The default action is written as two words. A DEFAULT_LO write goes to a
shadow register. A DEFAULT_HI write loads its bits [6:0] and the shadow
register into the live default action, all 39 bits in one core cycle and in
both lanes at once. Reads of DEFAULT_LO and DEFAULT_HI return the live default
action, not the shadow. The default action is 0 after an AXI reset and is
kept through a core reset.

7 Commands
==========

7.1 Writing a command
---------------------

A command is written as CMD_KEY, then CMD_ACTION, then CMD_CONTROL, whose write
queues the command with the current contents of CMD_KEY and CMD_ACTION. Those
two registers keep their values, so a later command need only rewrite what
changes. The CMD_CONTROL fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - [6:0]
     - action[38:32]
     - upper action bits of the command
   * - [9:8]
     - operation
     - 1 insert, 2 delete, 3 relocate, and 0 gives an error (section 6.4)
   * - [12]
     - type
     - 0 single, 1 double
   * - [16]
     - subtable
     - slot of an insert or delete, new slot of a relocation
   * - [18:17]
     - way
     - as above
   * - [20]
     - old subtable
     - old slot of a relocation
   * - [22:21]
     - old way
     - as above

The bucket row of a slot in subtable s is hash h2 + s of the key (section
3.3), and its action slot is {subtable, bucket[7:0], way[1:0]}.

7.2 Operations and checks
-------------------------

Each lane checks a command against the rows that it reads, as listed below. A
command that fails writes nothing in that lane and sets STATUS.cmd_error.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Operation
     - Check
     - Effect
   * - insert
     - the way is empty (bit 31 at 0)
     - action written, both filter counters +1, key written to the way
   * - delete
     - the way holds exactly the key
     - way cleared, both filter counters -1
   * - relocate to the other subtable
     - the old way holds the key, and the new way is empty
     - action written at the new slot, key moved
   * - relocate to another way of the same row
     - the old way holds the key, and the new way is empty
     - action written at the new slot, key moved
   * - relocate to the same slot
     - the way holds the key
     - action rewritten

Every command whose key has bit 31 at 0 fails, whatever its operation.
Software must therefore set key bit 31 in every command. A command with
operation 0 is refused at the register port (section 6.4) and never reaches
the queue. If one did, it would count as a failed check.

A filter counter at 15 is never changed again, and a counter at 0 is never
decremented. A deleted key's action stays in its bank but can no longer be
read.

The order in which each lane writes the rows is given in the specification,
section 5.2. While a command is applied, a lookup in that lane returns the
result from before the command or the result from after it. A lookup
therefore never misses a live rule and never returns a torn action.

7.3 Queue
---------

The queue holds 8 commands and is shared by both lanes. Each lane applies the
commands in order, independently of the other lane, and a command leaves the
queue when both lanes have applied it. A header can therefore see the new
rule in one lane before it is visible in the other. A command that fails its
check counts as applied by that lane, so it also leaves the queue.
STATUS.queue_empty shows that both lanes have applied every command, and
STATUS.cmd_error then shows whether any of them failed.

8 Memory BIST
=============

A write of 1 to BIST_CONTROL bit 0 starts the BIST. The sequence and its
length (20,480 cycles after the drain) are given in the specification,
section 6. While STATUS.bist_busy is 1, both bubble requests are 1 and new
headers are dropped (section 3.6). Dropped headers do not hold up the drain,
so a parser that ignores the bubble request cannot hold the BIST off.
Commands queued before the start are applied before the run, and a command
written after the start waits in the queue until the run ends. Such a
command is counted in STATUS.queue_count, with STATUS.queue_empty at 0, and
never holds the run off.

When the run ends, STATUS.bist_busy falls, STATUS.bist_done is set and
BIST_FAIL holds one fail flag for each macro, all 0 for a passing run. Every
macro is then 0, so the tables are empty and the filter counters are 0.
Software must insert its rules again. BIST_FAIL is cleared when a run starts.

9 Resets
========

9.1 Core reset alone
--------------------

While ``rst_n`` is asserted alone, ACLK keeps running and the register port
keeps its state. The effects are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - In a core reset
   * - lookup lanes
     - headers ignored, ``dnL_valid`` at 0 and headers in flight lost from
       clk edge 4
   * - command queue and executors
     - cleared, so queued commands are lost
   * - BIST
     - aborted, STATUS.bist_busy and bist_done cleared
   * - counters, BIST_FAIL, STATUS.cmd_error
     - cleared
   * - register port
     - transfers continue, CMD_KEY, CMD_ACTION, the default action, its
       DEFAULT_LO shadow and STATUS.queue_overflow kept
   * - core registers
     - the accesses of section 6.4 complete with SLVERR, and STATUS reads
       complete with bit 16 at 1, bit 4 valid and the other bits 0

A STATUS write during a core reset completes with SLVERR and changes nothing
if its bit 3 is 1. If its bit 3 is 0, it completes with OKAY, and a 1 in its
bit 4 clears STATUS.queue_overflow.

A core reset acts through the synchronizer. Counting edges as in section
9.2, from each change of ``rst_n``, the lanes stop at clk edge 4 after
``rst_n`` falls, so ``dnL_valid`` can be 1 up to clk edge 3 for headers
presented before the fall. The register port answers as during a core reset
at ACLK edges from clk edge 3 after the fall to clk edge 1 after the rise,
and either way at clk edge 2 after each change. A write that completed with
OKAY before then counts as written before the reset, so a command not yet
queued and a BIST start are lost.

After the reset the clear sequence runs for 256 cycles, during which commands
and a BIST start are accepted and wait, and then STATUS.ready is set.

9.2 AXI reset alone
-------------------

While ``s_axi_aresetn`` is asserted alone, the core keeps running, lookups
continue and queued commands are applied. The register port is reset.
CMD_KEY, CMD_ACTION, the default action, its DEFAULT_LO shadow and
STATUS.queue_overflow are cleared, so headers that miss take the all-zero
default action.

The edges at which the port enters and leaves reset are listed below. They
are counted from each change of ``s_axi_aresetn``: clk edge 1 is the first
rising edge of ``clk`` after the change, and ACLK edge 1 the first rising
edge of ACLK after it. They hold for a reset of at least the minimum length
(specification, section 8.2).

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Port
     - ``s_axi_aresetn`` falls
     - ``s_axi_aresetn`` rises
   * - ACLK and ``aclk_out``
     - rises at clk edges 1, 3 and 5 and is low from clk edge 6, or rises
       at clk edges 2, 4 and 6 and is low from clk edge 7
     - low until clk edge 4, at which it restarts
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 0 after ACLK edge 3 when ACLK rises at clk edge 1, else after ACLK
       edge 2
     - 0 until ACLK edge 3, 1 after it
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - 0 after the same ACLK edge as the ready outputs
     - 0 until a response, which comes at ACLK edge 4 at the earliest for a
       read and 5 for a write

These edges hold with ``test_mode`` at 0. With ``test_mode`` at 1 ACLK is
``clk``, and the ready and valid outputs are 0 after clk edge 4 or 5 after
the fall, by the phase of the divider, which no port shows. After the rise
they are 0 until clk edge 8, the ready outputs are 1 after it, and a response
comes at clk edge 9 at the earliest for a read and 10 for a write.

The port's registers take their reset values at the ACLK edge at which the
ready and valid outputs fall, and every transfer in progress is abandoned
there without a response. The port is in reset at that edge and at each
later one up to ACLK edge 2 after the rise.

No transfer is accepted by logic in reset. The ready outputs are gated by a
register of the port that the reset clears at the same edge as the others, so
they are 1 at an ACLK edge only if the port was out of reset at the edge
before. A handshake can therefore meet the reset only at the first edge in
reset, where the port's registers take their reset values whatever its inputs
are, so the transfer is dropped with the others in progress. A master that
drives its VALID outputs low while ``s_axi_aresetn`` is low, as AXI requires,
completes no handshake there. After the rise the ready outputs are 1 only
after ACLK edge 3, the first edge at which the port is out of reset, so the
first handshake completes at ACLK edge 4.

AXI asks a slave to drive ``s_axi_bvalid`` and ``s_axi_rvalid`` low during
reset. In an AXI reset alone the block meets that, as the master sees it,
from the stop of ACLK on. Between the fall and the stop the master sees three
ACLK edges, the last at clk edge 5 or 6, and at the first two of them (all
three when ACLK rises at clk edge 1) the valid outputs can still show a
response from before the reset. From the stop to the restart ACLK has no
edge, and from the restart the master sees both valid outputs low at every
edge until its first new request is answered.

9.3 Both resets
---------------

At power-up both resets must be asserted together, with ``clk`` running.
They may be released in either order. The minimum length of each reset is
given in the specification, section 8.2. Asserted together, the resets
combine the effects above. ACLK stops as in an AXI reset alone, and restarts
at clk edge 4 after ``s_axi_aresetn`` rises, whichever reset is released
first; from then on the column "``s_axi_aresetn`` rises" of section 9.2
applies. While ``rst_n`` is still low after that, the register port answers
as in a core reset (section 9.1).

While a port reset meets a core reset, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and the default action
used by the lanes are held at 0, until the port leaves reset. The cases are
listed below, with clk edges counted from the change named.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - ACLK and the register port
   * - power-up
     - ACLK can make a few edges and is low from clk edge 7 at the latest,
       counted from the start of the reset. The five outputs and the default
       action are 0 from clk edge 7 at the latest. The port's registers take
       their reset values at ACLK edges 1 and 2 after the restart, whatever
       their state at power-up.
   * - ``s_axi_aresetn`` falls during a core reset
     - as in section 9.2, except that the five outputs are 0 from the clk edge
       at which the port's reset begins, clk edge 3 or 4 after the fall, one
       ACLK edge before the table of section 9.2 gives
   * - ``rst_n`` falls during an AXI reset
     - as in section 9.2; the outputs are already 0

STATUS.core_in_reset and STATUS.ready show when the core can take commands
and headers.

10 Requests that meet
=====================

The outcome of requests that meet on one register, queue or macro is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - write address and read address in the same cycle
     - both are accepted, and a read accepted in the cycle in which a write
       to the same register takes effect returns the value before the write
   * - write data before write address
     - the data is held and the write takes effect once the address is
       accepted, so the order of the two channels is free
   * - back-to-back CMD_CONTROL writes
     - queued in the order of their responses
   * - CMD_KEY or CMD_ACTION written after a CMD_CONTROL write
     - the queued command keeps the values it was queued with
   * - CMD_CONTROL write while the queue is full
     - SLVERR, nothing queued, STATUS.queue_overflow set
   * - CMD_CONTROL write to a full queue in the cycle in which a command
       leaves it
     - either queued with OKAY, or SLVERR with nothing queued and
       STATUS.queue_overflow set
   * - CMD_CONTROL write during a core reset
     - SLVERR, nothing queued
   * - CMD_CONTROL write during the clear sequence or while
       STATUS.bist_busy is 1
     - queued, and applied after the clear sequence or the BIST run
   * - BIST start with commands queued or headers in flight
     - headers already presented complete normally, later headers are
       dropped, and every command queued before the start is applied before
       the macros are tested
   * - BIST start while the BIST is busy
     - OKAY, no effect
   * - BIST start during a core reset
     - SLVERR, no effect
   * - header during the clear sequence or a BIST run
     - dropped and counted in ``DROPSL``, no output
   * - header while ``prsL_bubble_req`` is 1
     - looked up as usual, except in the row above
   * - DEFAULT_HI write while headers flow
     - each header that misses takes either the old or the new default
       action in full, the new one from the first header whose action
       register is loaded after the write takes effect
   * - STATUS write clearing cmd_error in the cycle in which a command fails
     - the bit stays set. queue_overflow cannot meet its clear, since only
       one write is held at a time.
   * - counter read while headers are counted
     - the value at one ``clk`` edge, and the three counters of a lane are
       read at different edges
   * - lookup and rule update on one macro
     - never in the same cycle, because the update waits for a cycle that the
       lookup leaves free (specification, section 5.3)
   * - BIST and lookup or rule update on one macro
     - never, because the BIST waits for drained lanes and idle executors
   * - core reset during a BIST run or a command
     - the run or command is abandoned and the tables are cleared
   * - AXI reset during a command transfer
     - the transfer is abandoned without a response, and commands already
       queued are applied
