.. ----------------------------------------------------------------
.. lane_evening.rst  Lane evening kept and matched per link
.. ----------------------------------------------------------------

======================================
Lane evening kept and matched per link
======================================

Each input lane passes an evening gate (a delay cell and an AND gate)
and one matching delay cell between its pad and its capture register,
so that a rising lane is held back by the 0.55 ns that the input pad
passes it ahead of a falling one (finding R8 of the design review).

The routed chip had none of the 36 evening delay cells. Repair during
placement took them for buffers and removed them, so that the pad drove
both inputs of the AND gate, and later repair resized or replaced the
matching cells. Every lane then reached its register 0.65 to 0.7 ns
earlier rising than falling at the slow corner::

    fe_lane1[2]      -0.980    -0.279    -0.180     1.229     0.858  FAIL
    link 2           spread     0.989    -0.389                      FAIL

The placement stage now keeps the evening and matching cells and all
their nets from every repair, before the first one runs. Once the clock
trees are built, the clock tree stage gives the nine matching cells of
each link the kit's delay cell (sg13g2_dlygate4sd1_1, sd2_1 or sd3_1)
that brings the link's worst rise or fall mismatch nearest zero, timed
as the pin margin check times it. The routed chip took sd3_1 on all four
links, because the link trees arrive 0.06 to 0.5 ns after the data.

With the cells kept, the timer still read each link's spread as 0.75 ns.
It times each edge of the AND output by the later of its two inputs, so
a falling lane is timed through the delay cell, which it never waits
for. The gate falls as soon as its direct input falls, and rises only
when its delayed input rises. Timing the gates as they switch needs, for
each of the 36 gates, a false path for a rise through the direct input
and for a fall through the delayed input. The figures after the change
were taken with these exceptions in the functional constraints. The
data of a lane holds for at least one bit time of the link, far longer
than the 0.6 ns of the delay cell, so neither input reverses the gate
before the other has followed.

The table gives the worst mismatch of each link and the spread of its
lanes, rise and fall together, from check-pin-margins on the routed
chip. Before is the flow of commit a9d9fc9. After is this flow on the
constraints of commit c08ce2f, with and without the evening exceptions.
The limits are 0.8 ns for the mismatch and 0.6 ns for the spread.

=========  ======  ====================  ====================  ====================
Link       Corner  Before (ns)           After, no exc. (ns)   After (ns)
=========  ======  ====================  ====================  ====================
0          slow    0.966, 0.771          0.504, 0.754          0.504, 0.212
1          slow    0.980, 0.726          0.687, 0.753          0.066, 0.121
2          slow    0.996, 0.989          0.553, 0.750          0.197, 0.132
3          slow    0.895, 0.738          0.425, 0.767          0.342, 0.149
0          fast    0.407, 0.315          0.202, 0.297          0.202, 0.068
1          fast    0.411, 0.308          0.278, 0.297          0.019, 0.031
2          fast    0.418, 0.404          0.219, 0.290          0.071, 0.029
3          fast    0.375, 0.308          0.173, 0.308          0.135, 0.046
=========  ======  ====================  ====================  ====================

Synthesis put a pair of inverters between the pad and the AND gate on
fe_lane0[0] and fe_lane0[5]. They are kept with the lane and delay the
fall of those two lanes by about 0.1 ns, which widens link 0's spread
to 0.21 ns. Link 0 keeps the least margin, 0.3 ns, because its tree is
the slowest and one sd3_1 is the longest delay a single matching cell
gives. The lanes were not simulated with timing, and the exceptions
were checked by the timer and by the argument above, not by a bench.
