.. ----------------------------------------------------------------
.. core_area.rst  Beam core sized from the measured growth
.. ----------------------------------------------------------------

========================================
Beam core sized from the measured growth
========================================

The first run of the full beam RTL (16,925 cells, 3,295 registers after
synthesis) sized the core with the plan's allowance of 17.5% for the
clock tree and repair on top of the scan netlist. Placement met timing
with room, so repair added little, and the routed partition stayed
well under the 56% target::

    Core derivation: cells 284569 um2, 3295 flip-flops, scan +47828 um2, placed cells 390566 um2
    Core derivation: SRAMs 647910 um2, core 1854420 um2 at 56%, 1451.04 x 1285.20 um
    Design area 1007377 um^2 54% utilization.

From the scan netlist (332,400 um2) to the routed cells (359,500 um2)
the area grew by 8.1%, not 15 to 20%. The growth in the floorplan
settings is now 8%, which gives a core of 1451.04 x 1239.84 um. The
routed partition then sits at 56.2%.

The following table compares the two runs (slow corner, 5% derates,
setup uncertainty 0.255 ns; placement on estimated wires with ideal
clocks, route on extracted wires with the built tree).

===========================  ===================  ===================
Figure                       growth 17.5%         growth 8%
===========================  ===================  ===================
core (um)                    1451.04 x 1285.20    1451.04 x 1239.84
placed utilization           53.7%                55.6%
placed WNS / TNS (ns)        +0.83 / 0            +0.66 / 0
routed utilization           54.0%                56.2%
routed setup / hold (ns)     not kept             +1.00 / +0.048
detailed route violations    0                    0
===========================  ===================  ===================

The growth must be measured again when the RTL or GATES moves, since a
netlist that misses its clock takes far more repair. Sign-off itself
was not run on these layouts; the figures are the flow's own.
