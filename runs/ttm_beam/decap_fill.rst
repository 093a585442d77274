.. ----------------------------------------------------------------
.. decap_fill.rst  Decap fill for the beam's Activ density
.. ----------------------------------------------------------------

=======================================
Decap fill for the beam's Activ density
=======================================

The chip's DRC asks for at least 35% Activ over the die. The four
partitions cover 49% of the die, and each held only 31.75% Activ, because
nearly two thirds of its rows were filler cells and the 40 um halos around
the SRAMs had no rows at all. The record "Density fill of the chip GDS"
shows that fill at the top cannot make up the difference.

The routing stage now fills every gap of four sites or more with
sg13g2_decap_8 and sg13g2_decap_4 and leaves sg13g2_fill_2 and
sg13g2_fill_1 for what remains. A decap carries about 0.9 um2 of Activ per
site, against 0.67 um2 for sg13g2_fill_8. This alone gave 35.9%, so the
rows now also run into the halos and stop 2 um from each SRAM. A halo and
a hard blockage per SRAM keep logic out of those rows through placement,
the clock tree and repair. The routing stage removes the blockages just
before the fill, so the halo rows hold decaps and fillers only. The
grid's Metal1 rails follow the new rows and reach the TopMetal1 stripes as
elsewhere.

Activ was measured in the merged GDS as the area of layer 1/0 over the
die (1452.96 x 1194.48 um). The following table compares the partition
without the change, with decaps in the old rows only, and with the halo
rows added.

=======================  ====================  ====================  ====================
Figure                   Fillers only          Decaps, old rows      Decaps, halo rows
=======================  ====================  ====================  ====================
row area (um2)           877,930               877,930               1,060,386
sg13g2_decap_8           0                     40,261                54,740
sg13g2_decap_4           1                     3,469                 3,409
sg13g2_fill_8, _4        34,734, 4,098         0, 0                  0, 0
sg13g2_fill_2, _1        4,530, 4,941          4,016, 4,446          4,065, 4,343
Activ (um2)              551,040               623,351               700,105
Activ density            31.75%                35.92%                40.34%
=======================  ====================  ====================  ====================

In the same build the scan chain ends on a register reset by rst_n next to
the scan_out pin (u_tree.rec_data[57]) instead of a register without
reset, which is why the worst output path changes. The next table gives
the sign-off figures. Slack before the change is from a slack-only run on
the present constraints, and the other figures are from the last whole beam
run. Slack is at the slow corner, hold at the fast one.

===============================  ======================  ======================
Figure                           Before                  After
===============================  ======================  ======================
setup slack, scan_out (ns)       +0.344                  +0.307
setup slack, registers (ns)      +0.396                  +0.531
hold slack (ns)                  +0.061                  +0.086
DRC, LVS, antenna, routing       clean                   clean
IR drop, VDD / VSS (mV)          0.784 / 0.709           0.623 / 0.701
power, workload (mW)             18.16                   17.99
leakage (mW)                     0.005                   0.050
===============================  ======================  ======================

The decaps add 0.045 mW of leakage at the typical corner. They leave the
cell area, wiring and static drop nearly as they were.

The sign-off DRC treats the SRAMs as black boxes, so it does not see how
the halo rows meet the macros' own layout. The kit's deck was therefore
run in flat mode on four windows, 80 to 170 um wide, clipped from the GDS
at both FIFO strips, at the gap between two FIFOs and at the west and
south edges of the calibration SRAM. Every marker lay within 2 um of a
window's cut edge, as in the same windows of the partition without the
change, and an NWell shape seeded 0.43 um from a FIFO's edge was found
(NW.b). Other stretches of the SRAM edges were not checked this way. The
kit's density rules were not run on the partition, and the chip GDS has
not been rebuilt with the new partition. By area alone the partitions add
about 4.2 points of Activ to the die, which would bring the filled chip
from 32.0% to about 36%.
