.. ----------------------------------------------------------------
.. index.rst  Pokhara-TTM documentation entry page
.. ----------------------------------------------------------------

=========================
Pokhara-TTM documentation
=========================

Pokhara-TTM is a photon time-tag merger for a four-beam photon-counting
altimeter, built in IHP SG13G2 at 118 MHz. It merges the hits of four
TDC links into one time-ordered stream of 64-bit records. The documents
of the design are listed below.

=======================================  ==============================================================
Document                                 Contents
=======================================  ==============================================================
Pokhara-TTM specification                design and data flow, levels, clocks and resets, beam pipeline,
                                         merge trees, memories, floorplan, clocking, power grid, scan
                                         and throughput, with the derivation of the main sizes
Pokhara-TTM interface specification      pins, partition ports, register map, merge order, beam
                                         function and the outcome where requests meet
Pokhara-TTM integration notes            hand-off views, supplies, pin order, clocks, reset and
                                         bring-up over SPI, BIST, end of run
Pokhara-TTM design review                findings of the reviews of the plan, their fixes and the runs
                                         that cover them
=======================================  ==============================================================
