.. ----------------------------------------------------------------
.. eco_1v1.rst  Chip ECO of release 1.1 (out_data cleared on halt)
.. ----------------------------------------------------------------

=============================
Chip ECO of release 1.1
=============================

In release 1.0 the serializer wrote out_data only in its beat branches
and cleared it only on rst_n, so after an output-path reset the lanes
kept the last beat, where the interface says that out_data goes to 0
(design review row E2). The fix clears the out_data registers while the
serializer's halted register is set (eco/rtl.patch).

The chip's ECO stage (flow/ttm_top/eco.tcl, make eco-top) starts from
the routed 1.0 chip (build/ttm_top/route.odb) and times it with the
partition's ECO views. It finds the 16 out_data registers by name,
moves each D input to a new sg13g2_nor2b_1 whose other input is the
halted register's output, and drives those inputs through two
sg13g2_buf_2, one for each half of the east edge. The output registers
and their nets carry dont_touch against repair, which the stage lifts
for the edit alone. Each new cell takes the nearest run of fill cells
that fits it, and no other cell moves. The touched nets are routed again
incrementally, then the chip is extracted at nominal RC with the bond
pads released, as the release's final stage does, its slow and fast
parasitics are that extraction with the capacitance scaled 1.12 and
0.88, and the GDS is merged with the partition's ECO GDS, sealed and
filled.

.. image:: ../../doc/images/eco_ttm_top.png
   :width: 300

The picture shows out_data[7]'s register at the east edge (blue, with
its pad buffer) and its new gate (red), fill light, other cells grey.

Sign-off's [frozen] check compared the ECO's final DEF with the 1.0
DEF (run eco_top_quick, and again in eco_top_phys).

==================  ======  =======================================================
[frozen] item       Result  Bound or note
==================  ======  =======================================================
pins                0       kept
pin_order           0       kept
outline             0       kept
placement           0       no start cell moved or removed
clock_tree          0       kept
cells_added         18      at most 18: 16 gates, 2 buffers
cells_removed       0       at most 0
cells_moved         0       at most 0
cells_resized       0       --
nets_rerouted       37      at most 44: 35 touched nets and up to a quarter more
==================  ======  =======================================================

The 28 fill cells under the new cells were taken out and 41 new ones
(ECO_FILLER_*) fill the rest of their sites.

Sign-off slack before (1.0 sign-off run ttm_top of the clean make
signoff of aba35c7) and after (run eco_top_phys on the ECO layout, timing
group), in ns:

==================================  ========  ========
Check, mode and corner              1.0       1.1 ECO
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
setup, shift, slow                  +4.291    +4.148
hold, shift, fast                   +0.064    +0.064
==================================  ========  ========

The out_fclk window keeps its +0.030 ns: the ECO adds a gate ahead of
each output register and leaves its clock and its path to the pad as
they were. The shift mode's worst setup path runs from the output FIFO
into out_data[1], through the new gate, and lost 0.143 ns of its 4.3 ns.

The project's flat timing check on the ECO layout (make eco-checks),
with the partition's netlist and both levels' corner parasitics, gave at
the slow corner +0.172 ns on core_clk and +0.044 ns on out_fclk, and at
the fast corner +0.043 ns of hold. The 1.0 figures of the same check
(+0.225, +0.042 and +0.040 ns) were read with the nominal parasitics at
both corners (design review row H1), so the two sets do not compare
one to one.
