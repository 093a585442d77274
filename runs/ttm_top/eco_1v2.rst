.. ----------------------------------------------------------------
.. eco_1v2.rst  Chip ECO of release 1.2 (SPI after reset, missed groups)
.. ----------------------------------------------------------------

=============================
Chip ECO of release 1.2
=============================

Release 1.1 decoded an SPI frame that had begun before the core left
reset (design review row E4). The cs_n synchronizer reset to 1 and fell
two cycles after reset when spi_cs_n was held low, and the bit counter
counted without having seen spi_cs_n high. In 1.2 the synchronizer
resets to 0 and the bit counter to 56 (FrameBits), where a frame's bits
are ignored, so counting starts only after spi_cs_n has been high after
reset. No register is added. The shot unit built its missed-group count
from the link's active state, which leaves out a link in soft reset
(row E5); in 1.2 the count is taken from the close, LINK_EN and the
joined flags, and the resync stays on the active state. Both are in
eco/rtl2.patch, beside the partition's change (runs/ttm_beam/eco_1v2.rst)
and the rate assertions of the top merge (row T2), which synthesis
leaves out.

The chip's ECO stage (flow/ttm_top/eco2.tcl, make eco2-top) starts from
the routed 1.1 chip (build/eco/ttm_top/eco.odb) and times it with the
partition's 1.2 views. The kit's scan flip-flops reset to 0 alone, so a
register that resets to 1 holds its complement. The five registers whose
reset value changes keep their cells and names, and their stored value
is inverted: an inverter goes between the register's former D net and
its D pin, and one between its Q pin and its functional loads, while
the scan path stays on Q so that no chain changes polarity. The
synchronizer's two stages are inverted together, so one inverter ahead
of the first stage and one behind the second serve both, and bits 3 to
5 of the counter take two each. Each missed_group_event register is fed
by a NOR gate that takes the link's soft reset through one input. That
gate also feeds the resync logic, so the stage copies it with that input
moved to the LINK_EN register's output, which holds the complement of
LINK_EN, and the copy drives the event register. The stage finds every
object by query (registers by name, the gate as the driver of the D
net through buffers, the input as the one whose fan-in reaches the soft
reset register through at most one logic cell) and stops if it finds
other than one. Each new cell takes the nearest run of fill cells that
fits it, no other cell moves, and the touched nets are routed again
incrementally. The chip is then extracted at nominal RC with the bond
pads released, its slow and fast SPEF are that extraction with the
capacitance scaled by 1.12 and 0.88, and the GDS is merged with the
partition's 1.2 GDS, sealed and filled.

.. image:: ../../doc/images/eco2_ttm_top.png
   :width: 300

The picture shows the six bit_count registers of the SPI slave (blue)
and the six inverters of bits 3 to 5 (red), fill light, other cells
grey.

==============================  =======  ====================================
Registers changed               Count    Cells added
==============================  =======  ====================================
u_spi.u_sync_cs_n stages        2        2 sg13g2_inv_1/2
u_spi.bit_count[5:3]            3        6 sg13g2_inv_1/2
missed_group_event[3:0]         4        2 sg13g2_nor4_2, 2 sg13g2_nor3_1
==============================  =======  ====================================
