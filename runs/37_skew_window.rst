=======================================================
Run 37: table lookup mux with the SRAM clocks held
=======================================================

1 Run
=====

Run 35 met cycle 4 with the table lookup mux only by clocking the action
banks up to 57.7 ps late, which took the core clock skew to 75.7 ps at SS.
This run kept run 35's RTL and added the tree stage's bound (commit
6ebb004): no SRAM clock pin moves later than the earliest sink of the tree
plus 45 ps, the tree's own skew target less 5 ps. It was built from
synthesis to the final stage with eight threads in a separate work tree.

2 Result
========

The bound left every SRAM clock in place but one subtable (32.9 ps), and the
skew held. Cycle 4 then missed at SS on every lane and type, from the
subtables' read data through the lookup mux and the compares to the action
banks' clock gate enables and addresses:

.. code-block:: text

   corner slow, setup then hold
   clk                                   -14.9
   tns max -181.3
   -14.9 ...g_type[1].u_table.u_subtable_1.u_ram -> ...g_type[1].u_action.u_bank.u_clock_gate.u_icg
   -14.1 ...g_type[0].u_table.u_subtable_0.u_ram -> ...g_type[0].u_action.u_bank.u_clock_gate.u_icg
    -9.1 ...g_type[0].u_table.u_subtable_0.u_ram -> ...g_type[0].u_action.u_bank.u_ram

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Run 35
     - Run 37
   * - setup slack, func SS (ps)
     - +6.7
     - -14.9
   * - core clock skew, SS / FF (ps)
     - 75.7 / 54.4
     - 43.5 / 36.8
   * - SRAM clocks moved by the tree stage
     - 12, up to 57.7 ps
     - 1, 32.9 ps

3 Decision
==========

Three forms of the table lookup mux have now missed cycle 4 within the
specification's limits: the kit-cell AO22 that the placer set beside the
compares (run 35, met only outside the skew limit), the form that synthesis
chose (run 36) and the kit cell with the SRAM clocks held (this run). The
AO22 was already SLVT and resized by repair in runs 35 and 37, so flavour
and sizing were tried with it. The table subtables' lookup branch therefore
stays direct (commit 47da530), as the specification's rule for R16 asks, and
its update-engine branch keeps its mux. The compares and the logic behind
them are then reached only by patterns that write a word and read it back.
