.. ----------------------------------------------------------------
.. link_scan_ports.rst  Scan ports of the link chains in func mode
.. ----------------------------------------------------------------

===================================
Scan ports of the link chains
===================================

Chains 6 to 9 hold the registers of one link each, all on the link clock
inverted by the receiver's clock wrapper. The functional constraints
referred their scan ports to at_mean_arrival of the link clock. That
procedure looks for rising-edge registers of the clock, finds none on a
link clock, and after the tree stops the sign-off timing session with an
error. The layout tool's copy returns the ideal clock instead.

The first change timed the ports from the falling edge at the pin
(-clock_fall), which left the launching register's 1.7 ns of tree
against an ideal capture and missed. A reference pin on the valid capture
register together with -clock_fall then named the falling edge of the
inverted clock at that pin, a whole half period off::

    scan_out[7]  clock fe_clk1' (fall edge) 10.000, slack -4.940

The ports now refer to the link's valid capture register with the rising
edge, which at that pin is the active edge of the inverted clock. The
register is found among the link clock's registers by name, since the
escaped generate names of the flat DEF do not match a glob.

==========================  ===========  ===========  ===========
Reference                   fe_clk0      fe_clk1      fe_clk3
==========================  ===========  ===========  ===========
-clock_fall, ideal          -0.302       -0.098       n/a
-clock_fall, reference pin  -4.401       -4.940       -4.182
reference pin               1.134        0.867        1.334
==========================  ===========  ===========  ===========

The figures are setup slack in ns at the slow corner after the tree and
repair. Sign-off's slack check on the routed chip passed every link group
in both modes.
