.. ----------------------------------------------------------------
.. ir_supply_pads.rst  Top grid IR drop against core supply pads
.. ----------------------------------------------------------------

======================================
Top grid IR drop and core supply pads
======================================

The top's share of the static IR drop is 2.0% of 1.20 V. The drop was
read after placement with the grid fed only at the supply pin of each
core VDD or VSS pad, each partition drawing 52 mW (its routed layout at
10% activity, typical corner) and the top's own cells at 10% activity.

The first grid had 12 um ring lines and was fed from the one VDD and VSS
pair per edge that the chip RTL instantiates. It missed the budget::

    Net              : VDD
    Percentage drop  : 3.11 %

Two further pairs on the west and south edges, as the pin order of the
integration notes places them, and 20 um ring lines 5 um apart in the
60 um between core and pads brought the drop inside the budget.

=========================================  =============  ============  ============
Grid                                       VDD pairs      VDD drop      VSS drop
=========================================  =============  ============  ============
12 um ring, pairs of the RTL               4              3.11%         2.85%
12 um ring, nine pairs                     9              0.97%         0.92%
20 um ring, pairs of the pin order         6              1.62%         1.49%
=========================================  =============  ============  ============

The first two rows were read on an earlier floorplan, with 100 um
between the partition rows and 50 um for the ring, and with a
register-only stand-in for the top merge module, which was not yet in
the tree. The first run stopped the IR script with its error on the
budget. The last row is the chip RTL with its top merge, 274 mW in all.

The floorplan script makes the supply pads that the netlist lacks, so
the pin order holds until the RTL instantiates them. The partitions'
power is a figure that a chip workload has not confirmed, and drop by
current density was not checked.
