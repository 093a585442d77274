.. ----------------------------------------------------------------
.. scan_chain_ends.rst  Top scan chains end on reset registers
.. ----------------------------------------------------------------

======================================
Top scan chains end on reset registers
======================================

In functional mode each scan output shows the last register of its
chain. The four-state reset check found scan_out[5], [8] and [9] unknown
for the whole 2 us after reset, because their chains ended on registers
that have no reset: an output FIFO word, and link FIFO memory words.
The capture registers of the lanes have none either, and a chain that
ended on one was known only once the lane had been sampled.

The stitching script now ends every top chain on a register that the
reset sets to a known value. Such a register has a reset or set pin that
traces back through logic to the last stage of a reset synchronizer on
the chain's own clock, so a link chain ends on a register of its link
that the link's synchronized reset clears. A synchronizer's first stage
never ends a chain. Of these registers the one nearest the chain's scan
output pad is taken, from the last clock edge group, so that registers
on the inverted clock still come first. Global placement strings up to
20 repeaters on a reset net, and the trace follows them.

The table gives the register that ends each chain, the Manhattan wire
length of the chain between its registers, and the result of the reset
check on the routed chip. Before is the flow of commit a9d9fc9, after is
this flow on commit c08ce2f.

=====  =======================================  =======  ========================================  =====
Chain  End before                               Check    End after                                 Check
=====  =======================================  =======  ========================================  =====
4      u_spi.bit_count[4], 63.5 mm              known    u_top_merge.dropped_pending[2], 67.3 mm   known
5      u_out_fifo.g_entry[5].word[24], 50.9 mm  unknown  u_top_merge.u_root.bound_key[2], 54.1 mm  known
6      lane_q[5] of link 0, 7.6 mm              known    u_fifo.write_bin[1] of link 0, 9.7 mm     known
7      u_fifo.write_gray[2] of link 1, 7.8 mm   known    read pointer synchronizer, 8.7 mm         known
8      u_fifo.memory[0][27] of link 2, 8.0 mm   unknown  u_fifo.write_bin[2] of link 2, 8.2 mm     known
9      u_fifo.memory[4][25] of link 3, 10.7 mm  unknown  u_fifo.write_bin[0] of link 3, 11.6 mm    known
10     u_serializer.u_sync_req.stage2, 10.2 mm  known    u_serializer.rest[24], 11.3 mm            known
=====  =======================================  =======  ========================================  =====

Chain 7 ends on the second stage of a read pointer synchronizer of
link 1. The chains grow by 10.9 mm in all, because the end register is
rarely the last one on the curve that orders a chain. The scan shift
check passed on all eleven chains. scan_out[0] to [3] come from the
partitions' chains and stay unknown until the partition build that ends
them on a reset register is in the chip. The chains were not shifted
from an unknown state, and test coverage was not measured.
