.. ----------------------------------------------------------------
.. antenna_partition_edge.rst  Antennas across the partition edge
.. ----------------------------------------------------------------

==================================
Antennas across the partition edge
==================================

The partition's abstract carries no antenna values, so the router's
check and sign-off's antenna check at the top cannot see a gate inside a
partition that a top-level wire charges. The routing stage therefore
places an sg13g2_antennanp beside each of the partitions' input pins and
beside each gate that a partition drives, 1,023 diodes in the chip of
commit aba35c7. The kit's antenna deck gives a net credit for any diode
on its driver's side, so it passes such nets even where the diode joins
the gate only through a higher metal. The make target antenna-strict
runs a copy of that deck, written at run time, in which a net earns
diode credit only from a diode of its own, on the chip GDS with the
partitions, SRAMs and pads merged in. A ratio up to 220 against the
limit of 200 may stand; the script fails on any marker above 220 or on a
marker whose ratio it cannot read, and fails on its seeded report
(tests/cases/antenna_strict_bad.lyrdb, make checks-faults).

Two runs were made, both with four threads.

==========================  ===========  =======  ==============  =======
GDS                         Run          Markers  Largest ratio   Time
==========================  ===========  =======  ==============  =======
layout of 9017df1           antenna run  0        below 200       62 min
                            on its GDS
layout of aba35c7, final    make         0        below 200       63 min
                            antenna-strict
==========================  ===========  =======  ==============  =======

The deck writes a marker only where a ratio passes its limit of 200, so
no net of the final chip reaches that limit with diode credit counted
from its own diodes alone, and no fix was needed. The run on the final
GDS printed::

    markers 0, above the ceiling 0, largest ratio 0.0
    PASS antenna_strict

The router's own check after detailed routing and sign-off's antenna
check found no violation either (route stage, 0 antenna violations;
sign-off ttm_top, antenna 1 of 1).
