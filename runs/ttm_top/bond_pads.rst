.. ----------------------------------------------------------------
.. bond_pads.rst  Bond pads, seal ring and port parasitics
.. ----------------------------------------------------------------

===================================
Bond pads, seal ring and port loads
===================================

The kit's pad cells carry their outer pin as a 70 x 3 um strip on their
outer edge, and the kit's bond pad (bondpad_70x70, the open flow
platform's view) abuts it from outside. The floorplan places one bond pad
against every pad cell and moves the pad ring 140 um in from the die
edge: 70 um for the bond pads and 70 um for the kit's seal ring, which is
written into the GDS. The die grows from 3,686 x 3,309 um to 3,966 x
3,589 um. Sign-off notes the kit's Pad.fR markers of this abutment
without counting them.

The first extraction of the routed chip read every port net with 1.6 pF,
the bond pad's metal stack on six layers counted as wire. The input ports
then took 1.9 ns from their driving cell, and the clocks as much, which
sign-off does not see, since it extracts the routed wires alone. From the
final reports at the slow corner::

    core_clk   setup -2.441   (scan_in[0] to u_beam0, 1.857 pF on the port)
    fe_clk0    hold  -0.492   (fe_lane0[2], clock network 4.753 ns)

The final stage now writes the DEF and netlist first, counts routing and
antenna violations, and then takes the bond pads off their nets for the
timing session alone. The port nets, which have no wire, are let pass by
the extraction as faults.

=================  ==============  ==============
Slow corner        With bond pads  Without
=================  ==============  ==============
core_clk setup     -2.441          -0.290
fe_clk0 hold       -0.492          0.482
core_clk latency   3.720..4.581    2.268..2.852
=================  ==============  ==============

A sign-off run of slack, electrical and clocks on the same DEF gave
setup -0.421 ns (the partitions' scan outputs in func mode, with the
partition views of that time) and hold 0.049 ns, in line with the flow's
figures without the bond pads. On the final layout it gave setup
0.011 ns and hold 0.050 ns. The committed sign-off configuration reads no
pad or bond pad LEF for a routed DEF (ODB-0092 on bondpad_70x70), so both
runs used a copy of it with the pads' LEF added as a macro. DRC and LVS
of the abutment and of the seal ring were not run.
