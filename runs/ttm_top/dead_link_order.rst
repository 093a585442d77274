.. ----------------------------------------------------------------
.. dead_link_order.rst  Merge order with a dead link kept in the mask
.. ----------------------------------------------------------------

==========================================
Merge order with a dead link kept in mask
==========================================

The bench run dead_link (seed 11) clears LINK_EN of a live link and keeps
its beam in BEAM_MASK for 220 shots while the other three links carry
traffic. The beam keeps the bound of its last word, the other beams'
records wait behind it until they are stale, and about 700 of them are
released as stale (TOP_STALE 713). On the RTL of commit 651459b the run
failed with 29 records out of order::

    ERROR 606281 ns: records out of order: 1c00000101002632 (beam 1 ch 3 shot 257 tof 4889 gate 0)
                     after 2c00000101002b86 (beam 2 ch 3 shot 257 tof 5571 gate 0)
    dead_link: TOP_STALE 713 (17 to 716 expected), TOP_DISCARD 0, CNT_DISCARD 1 123 115 128
    BENCH FAIL 29 errors in test dead_link

The chip's shot was 322, so both records had just turned stale. A
buffered record's stale flag is registered once from the shot, and rose
one cycle after the shot change. A node's bound copied the flag of its
input, itself registered, and rose a cycle later. In that cycle the top
root found beam 2's record stale and the left pair node's bound, which
stood for beam 1's smaller record behind the dead beam's bound, not yet
stale, and released beam 2's record first.

The merge node now works out the flag of a key that it takes into its
buffer or its bound from the key's shot byte against the present shot
(commit 1e733db). That form made the run pass but failed the run stall,
with 6 records of one beam out of order at epoch changes::

    ERROR 673126 ns: beam 1 out of order: 10000000c00024a9 (beam 1 ch 0 shot 192 tof 4692 gate 1)
                     after 18000000c0005af2 (beam 1 ch 2 shot 192 tof 11641 gate 0)

A channel with a read in flight and no usable released key shows a
floor bound 127 shots behind, flagged stale. One shot later, held in a
node's bound over a drop, that key is 128 shots old, which the shot byte
gives as ahead, so the refreshed flag cleared and a newer record of the
other leaf passed it. The node keeps the input's flag beside the one it
works out (commit d0d5d5a), since a key once stale stays stale.

=================  =================  =================  =================
Bench run          RTL of 651459b     RTL of 1e733db     RTL of d0d5d5a
=================  =================  =================  =================
dead_link          fail, 29 records   pass               pass
stall              pass               fail, 6 records    pass
other nine runs    pass               pass               pass
=================  =================  =================  =================

The merge unit benches (make -f tests/unit/merge/unit.mk unit-merge)
pass on both later forms. The node model gains the registered head and
bound flags and a root node; the copied flag is its fault 7, which fails
the order check (model/README.rst, section 5). The models keep true
ages, so they do not reach the wrap of the floor bound, which the bench
run stall covers.
