===========================================
Run 24: hold repair of the missed ends only
===========================================

1 Cause and fix
===============

Two causes of run 20 were left after run 23. The hold repair pads ends
that already meet its margin: on release 1.1, 1,543 hold cells stood 20 ps
or more past zero at FF, and the routed repair stage inserted 204 cells
where it found 16 violating ends. The place and route tool's hold repair
has an option of its own that pads only the ends that miss, which the hook
``tools/hooks/hold_repair.tcl`` now gives every hold repair of the tree,
global route and routed repair stages.

The parser inputs also took padding twice. In run 23's layout the global
route stage added 2,256 hold cells, 1,397 of them in its second pass on
the parser inputs, and the routed repair stage trimmed 589 off those
inputs on the extracted wires. The global route stage now leaves the
parser inputs as the tree stage padded them, and the routed repair stage
pads them on the extracted wires, where the trim has little left to do.

2 Forms
=======

Each form ran from release 1.1's placement with the delay cells in LVT and
the window clock head of run 23. None was signed off.

==============================  ===========  ======  ======  ======  ======
Figure                          Release 1.1  24a     24b     24c     24d
==============================  ===========  ======  ======  ======  ======
Parser left to the routed       no           yes     no      yes     yes
repair
Missed ends only                no           no      yes     yes     yes
Hold margin, routed repair      5 ps         5 ps    5 ps    5 ps    7 ps
Hold cells                      4,365        3,569   2,665   2,093   2,272
Parser input hold cells         2,639        1,622   2,107   1,531   1,705
Hold cell area (um2)            363.0        ..      210.4   178.0   200.0
Flow's final setup, SS (ps)     +8.5         +2.4    +4.7    +8.9    +13.9
Flow's final hold, FF (ps)      +3.5         +3.5    +6.5    +4.2    +7.4
==============================  ===========  ======  ======  ======  ======

Form 24d is the release form. Its routed repair pads hold to 7 ps, the
parser trim's margin, so that the worst hold is no worse than release
1.1's, and runs the design repair after hold repair, since hold repair had
resized a slew buffer into a delay cell in run 23. The flavour stage puts
back any swapped cell at a pin over its slew or load limit; it found none.
In form 24d the tree stage left 1,671 hold cells, the global route stage
added 89 and took 7 off, and the routed repair stage added 550 and took 31
off.

The flow's figures for form 24d at the end of the flavour stage read
setup +9.3 ps and hold +7.8 ps in func, setup +140.1 ps and hold +7.6 ps in
shift. Its worst setup ends are the scan outputs, which the flow's timer
reads 7 to 19 ps worse than sign-off (runs 15 and 17).

3 Downsizing
============

The routed repair's downsizing step ran after its setup repair in every
form. In run 23 it took the cell area from 6,390.1 to 6,300.4 um2. In form
24d the worst setup end stood at 13.8 ps, under the step's 20 ps margin,
and the step took its changes back:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS 13.199, TNS -6.8, area -1.3%): it saved no area, or it cost slack.

At a margin of 12 ps it went to 11.935 ps and took its changes back again;
with the scan outputs out of its view it read the same. The release form
keeps the 20 ps margin, and its cell area falls by the hold cells alone.

4 Not checked
=============

The forms were compared by the flow's own final report; only the release
form (run 25) went through the sign-off command.
