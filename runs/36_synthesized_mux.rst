===============================================
Run 36: lookup mux in the form synthesis chose
===============================================

1 Run
=====

Run 35's table lookup mux missed cycle 4 by 13.8 ps after the tree. This
run tried another form: the 256x128 wrapper's lookup branch written as a
behavioural ``?:`` on ``bypass``, so that synthesis could fold it into the
compares or the counter select, with the update branch still a kit-cell AO22.
Everything else was run 35's, and the layout was built to the tree stage with
eight threads in a separate work tree, not committed.

2 Result
========

Synthesis built the lookup mux as an AO32 behind a pair of inverters on the
macro's output, and both lookup branches of the 256x128 wrappers came out
worse than with the kit cell:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Branch, at SS after the tree
     - Run 35
     - Run 36
   * - Filter, lookup (cycle 3)
     - +35.4
     - -29.8
   * - Table, lookup (cycle 4)
     - -13.8
     - -24.8

.. code-block:: text

   u_subtable_1.u_ram/rd_out[84]                     239.8  458.3
   rebuffer15690/Y (INVx5_SL)                          19.8  478.1
   rebuffer15691/Y (INVx6_SL)                          16.6  494.7
   _078250_/Y (AO32x1_SL)                              43.8  538.5
   _078252_/Y (XOR2x1_SL)                              26.3  564.8
   ...
   u_action.u_bank.u_ram/addr_in[7]                            835.3
   slack                                                      -24.8

The form was not kept, and the run went no further than the tree.
