.. ----------------------------------------------------------------
.. eco_1v1.rst  Partition ECO of release 1.1 (BIST clears queues)
.. ----------------------------------------------------------------

===================================
Partition ECO of release 1.1
===================================

Release 1.0 let a BIST start on disabled beams whose channel FIFOs still
held words (design review row E1). Only the SRAM enables were gated by
func_allow, so the FIFO's level, pointers and read stages kept moving
during BIST, and after bist_en fell the words left in the level were read
out of the BIST patterns. The fix holds the channel FIFOs' write and
read pointers, level and epoch counts (before_latest, before_older), the
prefetch entry counts and the merge nodes' buffer counts at 0 while
func_allow is low (eco/rtl.patch). The partition's pins are unchanged.

The ECO stage (flow/ttm_beam/eco.tcl, make eco-beam) starts from the
routed 1.0 database (build/ttm_beam/route.odb). It finds the 206
registers by name, moves each register's D input to a new sg13g2_nor2b_1
whose other input is the clear, and drives the clear from a new
sg13g2_or3_2 of the BIST collar's three entry registers (the NOR of
which is func_allow) through a tree of 36 sg13g2_buf_2 with at most 8
loads a net. Each new cell takes the nearest run of fill cells that fits
it, within 30 rows, and no other cell moves. The touched nets are routed
again incrementally, then the partition is extracted at nominal RC, its
slow and fast parasitics are that extraction with the capacitance scaled
1.12 and 0.88, and its LEF and one Liberty view per corner are written,
each in a session of its own on that corner's parasitics.

.. image:: ../../doc/images/eco_ttm_beam.png
   :width: 420

The picture shows a part of channel FIFO 2 after the ECO (make
eco-pictures): added gates red, the cleared registers blue, fill light,
other cells grey.

The table gives the registers and cells of the change.

==============================  =======  ====================================
Registers cleared               Count    Cells added
==============================  =======  ====================================
channel FIFOs (4 x 48 bits)     192      192 sg13g2_nor2b_1
prefetch counts (4 x 2 bits)    8        8 sg13g2_nor2b_1
node counts (3 x 2 bits)        6        6 sg13g2_nor2b_1
clear and its tree              --       1 sg13g2_or3_2, 36 sg13g2_buf_2
==============================  =======  ====================================

Sign-off's [frozen] check compared the ECO's final DEF with the 1.0
DEF (run eco_beam_phys, SIGNOFF PARTIAL with 24 of 24 checks passed,
drc and LVS among them).

==================  ======  =======================================================
[frozen] item       Result  Bound or note
==================  ======  =======================================================
pins                0       kept
pin_order           0       kept
outline             0       kept
placement           0       no start cell moved or removed
clock_tree          0       kept
cells_added         243     at most 243: 206 gates, 1 OR, 36 buffers
cells_removed       0       at most 0
cells_moved         0       at most 0
cells_resized       0       --
nets_rerouted       508     at most 565: 452 touched nets and up to a quarter more
==================  ======  =======================================================

The 382 fill cells under the new cells were taken out and 431 new ones
(ECO_FILLER_*) fill what was left of their sites; sign-off's frozen check
does not count fill. Of the 508 rerouted nets, 452 are the 243 new nets,
the 206 former D nets and the collar's 3 outputs, and 56 are neighbours
that the router moved.

Sign-off slack before (1.0 sign-off run ttm_beam of the clean make
signoff of aba35c7) and after (run eco_beam_phys on the ECO layout), in
ns, worst of each check:

=================================  ========  ========
Check, mode and corner             1.0       1.1 ECO
=================================  ========  ========
setup, func, slow                  +0.494    +0.498
setup, func, typical               +3.453    +3.456
setup, func, fast                  +4.693    +4.693
output setup, func, slow           +0.445    +0.446
hold, func, slow                   +0.388    +0.388
hold, func, typical                +0.182    +0.183
hold, func, fast                   +0.077    +0.077
output hold, func, fast            +0.154    +0.153
setup, shift, slow                 +17.308   +17.310
hold, shift, fast                  +0.077    +0.077
=================================  ========  ========

The worst register path of the partition is still FIFO 2's level to its
above_watermark register (+0.494 ns in 1.0, +0.498 ns after), which the
ECO does not touch: the gate sits on the level register's input, not on
the path from its output. The worst path through a new gate
(level[3] to read_pointer[8]) had +0.842 ns in the ECO stage's own
report. Power is 18.02 mW before and after (sign-off's power check),
and the die and core are unchanged.

Not covered by this record: the bench run that shows the fault on the
1.0 RTL and its absence on the patched RTL (+test=bist_queued) is
recorded in the chip's ECO record, and the mutant and coverage checks
of the patched RTL in the make signoff of release 1.1.
