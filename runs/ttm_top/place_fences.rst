.. ----------------------------------------------------------------
.. place_fences.rst  Top placement with and without module fences
.. ----------------------------------------------------------------

=========================================
Top placement: module fences against none
=========================================

The top's registers were first fenced by module into the strips that the
plan names: the top merge, output FIFO, register bus, top registers,
SPI, BIST and reset control into the north strip, and each link receiver
into the strip beside its own pads. The lane capture registers and the
output registers had fences of their own, 20 um deep in front of their
pads, in every run.

Synthesis names only registers after their module, so a module fence
holds the registers and leaves their gates free. The gates then spread
between fences that lie up to 3 mm apart, and paths gained long repeater
chains. The worst path of the fenced run went from the register bus in
the north strip through the read multiplexer to its response register::

    u_reg_bus.rsp_rdata[19]$_DFFE_PP0P_/D   7.78   20.75  -12.97 (VIOLATED)

With fences only in front of the pads the placer keeps each module's
gates with its registers. The link receivers' core sides then lie
between their pads and the shot unit, and the output FIFO and top merge
still land at the head of the centre channel. The module fences were
taken out of the placement script.

The runs used the chip RTL of the time with the partition views written
from the routed partition. The top merge module was not yet in the tree
and was replaced for these runs by a module that registers its ports, so
the figures below show the trend and not the chip's timing. The floorplan
then had 100 um between the partition rows, where it now has 40 um. The slack is
at the slow corner with ideal clocks.

===============================  ==============  ===============  ==============
Fences                           core_clk WNS    core_clk TNS     HPWL (mm)
===============================  ==============  ===============  ==============
pads and modules                 -12.97 ns       -770.9 ns        8.06
pads and link receivers only     -13.01 ns       -1,676.8 ns      not taken
pads only                        -3.57 ns        -156.0 ns        2.47
===============================  ==============  ===============  ==============

In every run the worst paths that remain start at the link FIFOs' read
side and end in the shot unit, which joins all four links in one cycle
across the die. Those paths need a register stage in the RTL, not a
placement fix. Clock trees and timing repair were not run.
