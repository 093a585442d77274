.. ----------------------------------------------------------------
.. floorplan_margin.rst  Die margin around the beam core
.. ----------------------------------------------------------------

===============================
Die margin around the beam core
===============================

The first floorplans set the die equal to the core. The bottom and top
rails are centred on the row edges, so half of each lay outside the
die, and the layout tool turned every supply shape that touched the die
edge into a pin. The floorplan check then failed on the supply layers::

    FAIL layers: supply pins on {Metal1 Metal5 TopMetal1}

The Metal5 pins were the SRAM straps of the macros flush with the east
edge. The die now has a margin of two sites (0.96 um) on the west and
east and one row (3.78 um) on the south and north around the core. A
margin of two tracks (0.84 um) was refused, because the core is snapped
to whole rows from the die corner. The macros stay flush with the core
edge, and the middle of the east edge still lies on a Metal3 track.

The following table compares the two runs.

==================  ==========================  ==================
Run                 Supply pin layers           TopMetal1 stripes
==================  ==========================  ==================
die = core          Metal1, Metal5, TopMetal1   -0.22 to +0.22 um
                                                past the die
margin 0.96/3.78    TopMetal1                   inside the die
==================  ==========================  ==================

Both runs used a stand-in netlist of the right ports, five SRAMs and
about 2,900 flip-flops, before the partition's RTL was complete, so
only the floorplan, grid and pin results carry over.
