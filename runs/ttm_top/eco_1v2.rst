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

Sign-off's [frozen] check compared the final DEF with the 1.1 DEF (run
ttm_top-eco2 of the clean make signoff of commit a0cf3d6).

==================  ======  =======================================================
[frozen] item       Result  Bound or note
==================  ======  =======================================================
pins                0       kept
pin_order           0       kept
outline             0       kept
placement           0       no start cell moved or removed
clock_tree          0       kept, no register added
cells_added         12      at most 12: 8 inverters, 4 gate copies
cells_removed       0       at most 0
cells_moved         0       at most 0
cells_resized       0       --
nets_rerouted       40      at most 44: 35 touched nets and up to a quarter more
==================  ======  =======================================================

The 20 fill cells under the new cells were taken out and 24 new ones
(ECO2_FILLER_*) fill what was left of their sites. The 35 touched nets
are the 12 new cells' nets and the D nets that the gate copies leave;
the router moved 5 neighbours. The five registers whose reset value
changed keep their names, which still carry synthesis's suffix for the
old reset value (for example u_spi.u_sync_cs_n.stage1$_DFF_PP1_);
sign-off's equivalence check matched each with the resynthesized
register of the new reset value and proved every register's next state.

Sign-off slack before (run ttm_top-eco of the clean make signoff of
release 1.1, commit 1c3ccec) and after (run ttm_top-eco2), in ns, worst
of each check:

==================================  ========  ========
Check, mode and corner              1.1       1.2 ECO
==================================  ========  ========
setup, func, slow                   +0.373    +0.373
output setup (out_fclk), slow       +0.030    +0.030
setup, func, typical                +1.089    +1.089
setup, func, fast                   +1.246    +1.246
hold, func, slow                    +0.179    +0.179
hold, func, typical                 +0.108    +0.108
hold, func, fast                    +0.064    +0.064
output hold, func, slow             +0.205    +0.205
output hold, func, fast             +0.428    +0.428
setup, shift, slow                  +4.148    +4.148
hold, shift, fast                   +0.064    +0.064
==================================  ========  ========

The out_fclk window keeps its +0.030 ns and no worst path of any check
moved: the changed registers lie on paths with several nanoseconds of
slack. The paths through the changed logic, measured flat at the chip
with corner parasitics (make eco2-paths on the second clean build of
a0cf3d6, runs/ttm_top/eco_paths_1v2.txt), are listed below in ns.

======================================  =========  =========
Path, check                             1.1        1.2 ECO
======================================  =========  =========
output pins (out_fclk window), setup    +0.044     +0.044
into cs_n synchronizer, counter, setup  +4.561     +4.448
from synchronizer, counter, setup       +1.356     +1.296
into missed-group registers, setup      +2.431     +2.243
into cs_n synchronizer, counter, hold   +0.254     +0.254
into missed-group registers, hold       +0.257     +0.222
======================================  =========  =========

Power is 122.93 mW before and after (sign-off's power check). The
bench's new checks and their results on release 1.1 are in
runs/ttm_top/eco2_bench.rst. Sign-off's gate simulation ran the twelve
runs on the final netlist, the resets run with its frames across rst_n
among them, from three random starts and from all ones.
