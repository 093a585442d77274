.. ----------------------------------------------------------------
.. eco_1v2.rst  Partition ECO of release 1.2 (discards during the clear)
.. ----------------------------------------------------------------

=================================
Partition ECO of release 1.2
=================================

In release 1.1 the beam tree added every discard to discard_count,
whatever the BIST clear was. Words that the prefetch read in the last
cycle with func_allow high and the first with it low return during the
clear with tag 2 and were counted, so CNT_DISCARD rose at BIST entry,
where the interface discards queued words without a count (design
review row E6). The fix masks the cycle's discards while the clear is
asserted: discard_count then takes the carry of earlier cycles and the
carry goes to 0 (eco/rtl2.patch, ttm_beam_tree.sv).

The partition's ECO stage (flow/ttm_beam/eco2.tcl, make eco2-beam)
starts from the routed 1.1 database (build/eco/ttm_beam/eco.odb). It
finds the three discard_count and three dropped_carry registers by name,
puts a sg13g2_mux2_1 at each discard_count input (its other data input
the carry register of the same bit) and a sg13g2_nor2b_1 at each
dropped_carry input, and drives their selects from one new sg13g2_buf_2
on the 1.1 ECO's clear (the OR of the BIST collar's entry registers).
Each new cell takes the nearest run of fill cells that fits it, no
other cell moves, and the touched nets are routed again incrementally.
The stage then extracts at nominal RC, and the slow and fast SPEF are
that extraction with the capacitance scaled by 1.12 and 0.88. The LEF
and the Liberty view of each corner are written again, each corner in a
session of its own on its own SPEF; pins and outline are those of 1.1.

.. image:: ../../doc/images/eco2_ttm_beam.png
   :width: 300

The picture shows the six registers (blue) and the seven new cells
(red), fill light, other cells grey.

==============================  =======  ====================================
Registers changed               Count    Cells added
==============================  =======  ====================================
u_tree.discard_count[2:0]       3        3 sg13g2_mux2_1
u_tree.dropped_carry[2:0]       3        3 sg13g2_nor2b_1
clear buffer                    --       1 sg13g2_buf_2
==============================  =======  ====================================

Sign-off's [frozen] check compared the final DEF with the 1.1 DEF (run
ttm_beam-eco2 of the clean make signoff of commit a0cf3d6).

==================  ======  =======================================================
[frozen] item       Result  Bound or note
==================  ======  =======================================================
pins                0       kept
pin_order           0       kept
outline             0       kept
placement           0       no start cell moved or removed
clock_tree          0       kept
cells_added         7       at most 7: 3 multiplexers, 3 gates, 1 buffer
cells_removed       0       at most 0
cells_moved         0       at most 0
cells_resized       0       --
nets_rerouted       20      at most 21: 17 touched nets and up to a quarter more
==================  ======  =======================================================

The 13 fill cells under the new cells were taken out and 11 new ones
(ECO2_FILLER_*) fill what was left of their sites. The 17 touched nets
are the 7 new ones, the 6 former D nets, the 3 carry outputs and the
clear; the router moved 3 neighbours.

Sign-off slack before (run ttm_beam-eco of the clean make signoff of
release 1.1) and after (run ttm_beam-eco2), in ns, worst of each check:

=================================  ========  ========
Check, mode and corner             1.1       1.2 ECO
=================================  ========  ========
setup, func, slow                  +0.498    +0.500
setup, func, typical               +3.456    +3.457
setup, func, fast                  +4.693    +4.693
output setup, func, slow           +0.446    +0.446
hold, func, slow                   +0.388    +0.388
hold, func, typical                +0.183    +0.183
hold, func, fast                   +0.077    +0.077
output hold, func, fast            +0.153    +0.153
setup, shift, slow                 +17.310   +17.310
hold, shift, fast                  +0.077    +0.077
=================================  ========  ========

The worst register path is still FIFO 2's level to its above_watermark
register (+0.498 ns in 1.1, +0.500 ns after), which the ECO does not
touch. The paths through the changed logic, measured flat at the chip
with corner parasitics (make eco2-paths on the second clean build of a0cf3d6,
runs/ttm_top/eco_paths_1v2.txt),
are listed below in ns; the worst into the six registers is the
prefetch count to a carry register.

======================================  =========  =========
Path, check                             1.1        1.2 ECO
======================================  =========  =========
into discard count and carry, setup     +3.549     +3.370
into discard count and carry, hold      +0.284     +0.275
FIFO level to above_watermark, setup    +0.375     +0.377
FIFO level to above_watermark, hold     +0.345     +0.345
======================================  =========  =========

Power is 18.02 mW before and after (sign-off's power check). The bench
run that shows the fault on release 1.1 and its absence on 1.2
(+test=bist_queued) is recorded in the chip's record
(runs/ttm_top/eco_1v2.rst).
