.. ----------------------------------------------------------------
.. scan_pads_south.rst  Scan pads of chains 1 and 2 moved south
.. ----------------------------------------------------------------

===================================
Scan pads of chains 1 and 2 moved
===================================

After the merge node changed (design review row C1), the routed top
missed core_clk at the slow corner on one path, from the scan_in[1] pad
on the north edge to the scan input of u_beam1 (flow, extracted)::

    Startpoint: scan_in[1] (input port clocked by core_clk)
    Endpoint: u_beam1 (rising edge-triggered flip-flop clocked by core_clk)
      0.805    7.982 v g_pad_scan[1].u_pad_scan_in.u_pad/p2c (sg13g2_IOPadIn)
      ...      eleven buffers, 2.14 ns
     10.120   data arrival time
      9.934   data required time
     -0.186   slack (VIOLATED)

The same paths set the top's worst slack before the change: on the
layout of 9017df1 the worst core_clk ends were scan_out[1] (+0.065 ns)
and scan_out[2] (+0.202 ns). The scan pins of u_beam1 and u_beam2 face
the centre channel in the south half of the die, at y = 1,086 um, while
every scan pad stood on the north edge. The nets ran about 3.9 mm round
u_beam0, so the functional budget of 4.2 ns on scan_in and 2.1 ns on
scan_out, which the locked limits set for every port in func mode, was
met only by a few tens of picoseconds.

The pads of scan_in[1], scan_out[1], scan_in[2] and scan_out[2] now
stand on the south edge, west of link 2, beside the channel (commit
61b20e8). Their sites on the north edge are left to fillers, so no other
pad moves. The nets are about 1.6 mm long. The table gives the flow's
extracted figures of the two layouts on the same RTL.

=====================  ==========  ==========
Figure, slow corner    North pads  South pads
=====================  ==========  ==========
core_clk setup         -0.186 ns   +0.307 ns
out_fclk setup         -0.005 ns   +0.047 ns
worst core_clk end     scan_in[1]  scan_out[0]
core_clk hold, fast    +0.074 ns   +0.038 ns
=====================  ==========  ==========

With the merge node's final form (commit d0d5d5a) the flow gives
core_clk +0.431 ns and out_fclk +0.034 ns at slow, and hold +0.095 ns at
fast. The output window's margin is left as the tuning of the output
way chooses it, and was not changed here.
