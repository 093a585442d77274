.. ----------------------------------------------------------------
.. merge_setup_margin.rst  Setup margin on the top merge paths
.. ----------------------------------------------------------------

===================================
Setup margin on the top merge paths
===================================

The flat timing check times the partitions' own netlists and parasitics
inside the routed top. At the slow corner it found two of the top's own
paths short, from a port counter of the top merge to its head flags,
which the flow had read as met::

    u_top_merge.g_port[2].u_port.head_flags[0]$_DFF_PP0_/D   10.384  10.461  -0.076 (VIOLATED)
    u_top_merge.g_port[2].u_port.head_flags[1]$_DFF_PP0_/D   10.385  10.398  -0.013 (VIOLATED)

The flow's extracted timing gives the same figures. The paths were left
short by the setup repair at global route, which had two faults. The
worst ends of the top are the partitions' scan outputs, whose budget the
partition's own flow must meet. The repair goes by its worst end, so it
stopped short of every other end. Its margin of 0.05 ns was also too
small, because the global route reads these paths about 0.15 ns better
than extraction does (0.32 ns against 0.17 ns on the head flags of
port 3 in one run).

The routing stage now repairs setup twice. The first repair runs as
before. The second leaves the partitions' scan outputs out, by a false
path that is removed again at once, and aims for 0.2 ns. It inserted
about 2,600 buffers and resized about 900 cells, 0.4% of the cell area.

The first run with the second repair routed the core clock's root net
around the west column of partitions, 4.9 mm for a 1.2 mm hop, and every
core_clk register saw its clock 0.54 ns later. Legalizing the repair's
cells had moved the root buffers, and the router took the moved net
round the crowded centre channel. The clock tree's 1,209 cells are now
locked ahead of the repair, and the root keeps its route.

The table gives the flat check's figures for core_clk in functional
mode, and the latency of the core clock tree from the routing stage's
report. Before is the flow of commit a9d9fc9. The middle column is the
second repair without the locked tree, on commit e360e36. After is this
flow on commit c08ce2f.

=================================  ==============  ==============  ==============
Figure                             Before          Unlocked tree   After
=================================  ==============  ==============  ==============
WNS, slow (ns)                     -0.387          -0.388          -0.391
TNS, slow (ns)                     -0.861          -1.267          -1.129
worst top register end, slow (ns)  -0.076          +0.294          +0.463
hold, slow (ns)                    +0.223          +0.223          +0.187
setup, fast (ns)                   +2.398          +2.530          +2.596
hold, fast (ns)                    +0.079          +0.074          +0.079
core_clk latency, slow (ns)        --              2.59 to 3.11    2.05 to 2.58
standard cells                     35,543          36,432          36,499
=================================  ==============  ==============  ==============

Every end that still misses is a partition scan output in functional
mode, scan_out[0] to [3], from the chain end inside the partition
through the top's repeaters and the output pad. The partition's own
constraints now hold its chain end to 1.0 ns from its clock, and its
build with that budget is not yet in the chip. Sign-off's slack check on
this layout, with the partition's Liberty views, failed on the same four
outputs alone (-0.190 ns at scan_out[0]) and gave +0.428 ns for the
registers at the slow corner. The flat check's hold figures include the
scan shift paths. The latency before was not recorded.
