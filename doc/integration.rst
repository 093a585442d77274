.. ----------------------------------------------------------------
.. integration.rst  Pokhara-TTM notes for chip integration
.. ----------------------------------------------------------------

===============================
Pokhara-TTM integration notes
===============================

Pokhara-TTM takes four 8-lane source-synchronous TDC links and sends one
time-ordered stream of 64-bit records over a 16-lane output link, with
SPI for control. It is a single IHP SG13G2 die of 3.966 x 3.589 mm with
its seal ring (run ttm_top_full2 of release 1.0, unchanged in release
1.1), with a full pad ring. The pins, registers and transfers are
specified in the Pokhara-TTM interface specification, and the
implementation in the Pokhara-TTM specification.


1 Hand-off views
================

``make handoff`` builds the views of both levels from their final files
into one folder (``build/handoff``, or the one that ``HANDOFF`` names).
Each level has a folder of its own, the pin reports lie beside them, and
``manifest.txt`` gives the size and SHA-256 sum of every file. Session
logs and intermediate files are kept in ``work``, which the manifest
leaves out. Release 1.0's views come from ``make handoff`` on the routed
layout of both levels, and release 1.1's from ``make eco-handoff`` on the
layout of its ECO, as section 1.4 describes, and release 1.2's from
``make eco2-handoff`` (section 1.6). Every release hands off the views
listed below.

The GDS files of releases 1.0 and 1.1 were written with the time of their
writing in each library and structure header, so their SHA-256 sums
changed from build to build; since release 1.2 every GDS is written with
zero time stamps. make
eco-handoff on the clean build of commit 1c3ccec gave the same sums as
runs/handoff_manifest_1v1.txt for 24 of its 26 files; the two GDS files
differed, and a record-by-record comparison found the differences only
in the time stamps of the library header and of every structure header
(349 records in the partition's GDS, 431 in the chip's), with the same
number of records and every other record equal.

=========  ===============================================  ===============================================
View       ttm_beam                                         ttm_top
=========  ===============================================  ===============================================
GDS        partition layout, copied                         chip layout with the partitions, SRAMs, pad
                                                            ring, bond pads, seal ring and fill, copied
LEF        abstract, signal pins on the east and west       abstract of the routed chip: die outline, a
           edges, TopMetal1 supply pins, copied             TopMetal2 pin on a bond pad for each port,
                                                            every metal layer blocked
Liberty    slow, typical and fast, func mode, copied        slow, typical and fast, func mode, written
                                                            from the routed chip
netlist    routed Verilog, and a copy with supply pins      routed Verilog with the partitions as
           for LVS                                          instances, and a copy with supply pins
SPEF       slow and fast                                    slow and fast, top level only
SDC        func and shift                                   func and shift
reports    none                                             pin order, pin margins
=========  ===============================================  ===============================================

The partition is hardened once and placed four times. Timing across the
hierarchy uses the top's SPEF together with the partition's, read per
instance. The cells, pads and SRAMs have views of their own at every
corner, so no view rests on a typical-only model.

1.1 How the views are made
--------------------------

The GDS, the partition's LEF and Liberty files and the routed netlists
are copies of the final files. The make target refuses a top whose
partition views differ from those of the partition run that it hands
off. The netlists with supply pins are written from the routed database
of each level (``write_verilog -include_pwr_gnd``).

The platform's extraction rules hold a single RC corner. In release 1.0
the slow and fast SPEF of a level carry the same nominal wires, and the
corner enters only through the libraries. The partition's final extraction serves as
its slow SPEF, and its fast SPEF is extracted again in a session of its
own, which gives an identical file. The chip's SPEF files are those of
its final extraction. No typical SPEF is handed off, since the flow
extracts none. The chip's SPEF and Liberty leave the bond pads off the
port nets, as its final extraction does, because their metal stack would
load every port with about 1.6 pF.

The constraints call a helper of the sign-off installation, which
refers port budgets to the mean clock arrival at the registers. Each
handed-off SDC is written by the timer after the project's SDC has been
read on the routed layout, with the clock tree marked as built, clocks
propagated and the final parasitics of the slow and fast corners loaded
together. Every helper call then stands as a plain constraint with its
reference pin, the register clock pin nearest the mean arrival at both
corners, and each file begins with a banner that names its level and
mode. The driving cells name no library, so that a file reads at any
corner. The chip's SDC is resolved with the partitions as their Liberty
views, as the chip's own flow reads them, so its reference pins are
registers of the top. Each SDC is read back by a plain OpenSTA session
at the slow and fast corners, with the kit's libraries and the handed-off
netlist, SPEF and partition Liberty, and ``report_checks`` must run
without an error or a warning. The pad ring's filler, corner and bond
pad cells, which have no timing view, are the only exception.

The chip's Liberty files are written from the routed chip, one corner a
session, from the func SDC without its ``set_driving_cell`` lines, which
name the slow library. The partitions enter through their own Liberty
views, so the chip's Liberty rests on that abstract of the partition.
The timer leaves out path exceptions with ``-through`` or ``-to`` from
the model, among them the lane evening gates' false paths and the
output lanes' multicycle paths, so the model can be tighter than the
SDC. The chip's LEF is written from the routed chip at the slow corner.
Each supply has one pin in it, on the bond pad that the layout names;
the pin order lists every supply pad.

1.2 Pin order view
------------------

``pin_order.csv`` and ``pin_order.rst`` list every pad of the ring from
the final DEF, with its edge, its number along the edge, signal, pad
cell, orientation, position and bond pad centre. Coordinates are in um
from the die's south-west corner, the layout origin, seen from above
with x to the east and y to the north. The position is the centre of the
pad cell along its edge: x on the north and south edges, y on the east
and west edges. The edges are listed as in section 3, the west edge from
north to south, the south and north edges from west to east and the east
edge from south to north. The orientation is the pad cell's in the DEF,
which is N on the south edge, FW on the west, W on the east and FS on
the north. A supply pad's signal is its supply.

1.3 Pin margins
---------------

The pin margin report gives, for every input lane, every link and every
output pin, the figure with the least margin at the slow and fast
corners and its verdict. The pin margin check writes it on the final
layout, as ``pin_margins.csv`` with one row per pin and corner and as
``pin_margins.rst``. A margin is the distance from a figure to its limit
in section 4.2 or 4.3, and a negative margin fails. The figures are
listed below.

===========  ==================================================================
Figure       Measured
===========  ==================================================================
setup, hold  slack of a lane at its capture register, within the window
             either side of the falling edge of fe_clkn
rise, fall   clock-to-data mismatch of a lane from the pins to its capture
             register, rising and falling data apart
spread       largest less smallest mismatch within a link
early, late  switching time of an output against the rising edge of out_fclk
             at its pin, rising and falling apart
===========  ==================================================================

The check itself fails on the mismatch, the spread and the output window.
The lanes' setup and hold slacks are judged by the flat timing check, and
the report shows them so that it holds every margin of a pin.

The table below gives each pin's least margin at each corner in release
1.0, slow being slow_1p08V_125C and fast fast_1p32V_m40C, from make
handoff on the layout of the clean make signoff of commit aba35c7
(``pin_margins.rst`` in ``build/handoff``). Every pin passes at both
corners. The least margins are those of the output pins against the
out_fclk window at the slow corner.

============  ======  ============  ==========  ===========  =======
Pin           Corner  Worst figure  Limit (ns)  Margin (ns)  Verdict
============  ======  ============  ==========  ===========  =======
fe_lane0[0]   slow    rise          0.8         +0.257       pass
              fast    rise          0.8         +0.582       pass
fe_lane0[1]   slow    rise          0.8         +0.274       pass
              fast    rise          0.8         +0.588       pass
fe_lane0[2]   slow    rise          0.8         +0.272       pass
              fast    rise          0.8         +0.588       pass
fe_lane0[3]   slow    rise          0.8         +0.257       pass
              fast    rise          0.8         +0.582       pass
fe_lane0[4]   slow    rise          0.8         +0.249       pass
              fast    rise          0.8         +0.580       pass
fe_lane0[5]   slow    rise          0.8         +0.233       pass
              fast    rise          0.8         +0.573       pass
fe_lane0[6]   slow    rise          0.8         +0.251       pass
              fast    rise          0.8         +0.580       pass
fe_lane0[7]   slow    rise          0.8         +0.251       pass
              fast    rise          0.8         +0.580       pass
fe_valid0     slow    rise          0.8         +0.257       pass
              fast    rise          0.8         +0.582       pass
link 0        slow    spread        0.6         +0.416       pass
              fast    spread        0.6         +0.546       pass
fe_lane1[0]   slow    rise          0.8         +0.712       pass
              fast    rise          0.8         +0.778       pass
fe_lane1[1]   slow    rise          0.8         +0.720       pass
              fast    rise          0.8         +0.782       pass
fe_lane1[2]   slow    rise          0.8         +0.710       pass
              fast    rise          0.8         +0.776       pass
fe_lane1[3]   slow    rise          0.8         +0.728       pass
              fast    rise          0.8         +0.785       pass
fe_lane1[4]   slow    fall          0.8         +0.732       pass
              fast    fall          0.8         +0.782       pass
fe_lane1[5]   slow    fall          0.8         +0.743       pass
              fast    fall          0.8         +0.787       pass
fe_lane1[6]   slow    fall          0.8         +0.739       pass
              fast    fall          0.8         +0.785       pass
fe_lane1[7]   slow    fall          0.8         +0.732       pass
              fast    fall          0.8         +0.783       pass
fe_valid1     slow    rise          0.8         +0.732       pass
              fast    rise          0.8         +0.787       pass
link 1        slow    spread        0.6         +0.441       pass
              fast    spread        0.6         +0.558       pass
fe_lane2[0]   slow    fall          0.8         +0.686       pass
              fast    fall          0.8         +0.777       pass
fe_lane2[1]   slow    fall          0.8         +0.673       pass
              fast    fall          0.8         +0.771       pass
fe_lane2[2]   slow    fall          0.8         +0.675       pass
              fast    fall          0.8         +0.770       pass
fe_lane2[3]   slow    fall          0.8         +0.617       pass
              fast    fall          0.8         +0.742       pass
fe_lane2[4]   slow    fall          0.8         +0.697       pass
              fast    fall          0.8         +0.783       pass
fe_lane2[5]   slow    fall          0.8         +0.698       pass
              fast    fall          0.8         +0.783       pass
fe_lane2[6]   slow    fall          0.8         +0.680       pass
              fast    fall          0.8         +0.776       pass
fe_lane2[7]   slow    fall          0.8         +0.684       pass
              fast    fall          0.8         +0.778       pass
fe_valid2     slow    fall          0.8         +0.680       pass
              fast    fall          0.8         +0.772       pass
link 2        slow    spread        0.6         +0.404       pass
              fast    spread        0.6         +0.535       pass
fe_lane3[0]   slow    rise          0.8         +0.581       pass
              fast    rise          0.8         +0.730       pass
fe_lane3[1]   slow    rise          0.8         +0.588       pass
              fast    rise          0.8         +0.732       pass
fe_lane3[2]   slow    rise          0.8         +0.568       pass
              fast    rise          0.8         +0.722       pass
fe_lane3[3]   slow    rise          0.8         +0.568       pass
              fast    rise          0.8         +0.723       pass
fe_lane3[4]   slow    rise          0.8         +0.576       pass
              fast    rise          0.8         +0.725       pass
fe_lane3[5]   slow    rise          0.8         +0.626       pass
              fast    rise          0.8         +0.722       pass
fe_lane3[6]   slow    rise          0.8         +0.627       pass
              fast    rise          0.8         +0.723       pass
fe_lane3[7]   slow    rise          0.8         +0.627       pass
              fast    rise          0.8         +0.722       pass
fe_valid3     slow    rise          0.8         +0.574       pass
              fast    rise          0.8         +0.725       pass
link 3        slow    spread        0.6         +0.424       pass
              fast    spread        0.6         +0.569       pass
out_valid     slow    fall early    1.0         +0.152       pass
              fast    fall early    1.0         +0.422       pass
out_data[0]   slow    fall early    1.0         +0.152       pass
              fast    fall early    1.0         +0.420       pass
out_data[1]   slow    fall early    1.0         +0.156       pass
              fast    fall early    1.0         +0.422       pass
out_data[2]   slow    fall early    1.0         +0.153       pass
              fast    fall early    1.0         +0.420       pass
out_data[3]   slow    fall early    1.0         +0.155       pass
              fast    fall early    1.0         +0.421       pass
out_data[4]   slow    fall early    1.0         +0.127       pass
              fast    fall early    1.0         +0.406       pass
out_data[5]   slow    fall early    1.0         +0.125       pass
              fast    fall early    1.0         +0.406       pass
out_data[6]   slow    fall early    1.0         +0.153       pass
              fast    fall early    1.0         +0.421       pass
out_data[7]   slow    fall early    1.0         +0.151       pass
              fast    fall early    1.0         +0.420       pass
out_data[8]   slow    fall early    1.0         +0.143       pass
              fast    fall early    1.0         +0.438       pass
out_data[9]   slow    fall early    1.0         +0.142       pass
              fast    fall early    1.0         +0.437       pass
out_data[10]  slow    fall early    1.0         +0.141       pass
              fast    fall early    1.0         +0.437       pass
out_data[11]  slow    fall early    1.0         +0.142       pass
              fast    fall early    1.0         +0.438       pass
out_data[12]  slow    fall early    1.0         +0.133       pass
              fast    fall early    1.0         +0.435       pass
out_data[13]  slow    fall early    1.0         +0.131       pass
              fast    fall early    1.0         +0.434       pass
out_data[14]  slow    fall early    1.0         +0.132       pass
              fast    fall early    1.0         +0.434       pass
out_data[15]  slow    fall early    1.0         +0.133       pass
              fast    fall early    1.0         +0.434       pass
============  ======  ============  ==========  ===========  =======

The table below gives the same for release 1.1, from make eco-handoff on
the ECO layout of commit 743df7d (``pin_margins.rst`` in
``build/eco/handoff``), with both levels read through their slow and
fast SPEF of section 1.4.
Every pin passes at both corners. The least margin is again that of
out_data[5] against the out_fclk window at the slow corner, +0.114 ns
against +0.125 ns in release 1.0.

============  ======  ============  ==========  ===========  =======
Pin           Corner  Worst figure  Limit (ns)  Margin (ns)  Verdict
============  ======  ============  ==========  ===========  =======
fe_lane0[0]   slow    rise          0.8         +0.216       pass
              fast    rise          0.8         +0.599       pass
fe_lane0[1]   slow    rise          0.8         +0.235       pass
              fast    rise          0.8         +0.605       pass
fe_lane0[2]   slow    rise          0.8         +0.233       pass
              fast    rise          0.8         +0.604       pass
fe_lane0[3]   slow    rise          0.8         +0.216       pass
              fast    rise          0.8         +0.599       pass
fe_lane0[4]   slow    rise          0.8         +0.209       pass
              fast    rise          0.8         +0.597       pass
fe_lane0[5]   slow    rise          0.8         +0.190       pass
              fast    rise          0.8         +0.592       pass
fe_lane0[6]   slow    rise          0.8         +0.211       pass
              fast    rise          0.8         +0.597       pass
fe_lane0[7]   slow    rise          0.8         +0.211       pass
              fast    rise          0.8         +0.598       pass
fe_valid0     slow    rise          0.8         +0.216       pass
              fast    rise          0.8         +0.599       pass
link 0        slow    spread        0.6         +0.415       pass
              fast    spread        0.6         +0.547       pass
fe_lane1[0]   slow    rise          0.8         +0.693       pass
              fast    rise          0.8         +0.786       pass
fe_lane1[1]   slow    rise          0.8         +0.702       pass
              fast    fall          0.8         +0.789       pass
fe_lane1[2]   slow    rise          0.8         +0.690       pass
              fast    rise          0.8         +0.784       pass
fe_lane1[3]   slow    rise          0.8         +0.711       pass
              fast    fall          0.8         +0.786       pass
fe_lane1[4]   slow    rise          0.8         +0.738       pass
              fast    fall          0.8         +0.776       pass
fe_lane1[5]   slow    rise          0.8         +0.729       pass
              fast    fall          0.8         +0.780       pass
fe_lane1[6]   slow    rise          0.8         +0.736       pass
              fast    fall          0.8         +0.779       pass
fe_lane1[7]   slow    rise          0.8         +0.745       pass
              fast    fall          0.8         +0.777       pass
fe_valid1     slow    rise          0.8         +0.715       pass
              fast    fall          0.8         +0.784       pass
link 1        slow    spread        0.6         +0.436       pass
              fast    spread        0.6         +0.560       pass
fe_lane2[0]   slow    fall          0.8         +0.711       pass
              fast    fall          0.8         +0.767       pass
fe_lane2[1]   slow    fall          0.8         +0.696       pass
              fast    fall          0.8         +0.762       pass
fe_lane2[2]   slow    fall          0.8         +0.698       pass
              fast    fall          0.8         +0.760       pass
fe_lane2[3]   slow    fall          0.8         +0.641       pass
              fast    fall          0.8         +0.733       pass
fe_lane2[4]   slow    fall          0.8         +0.723       pass
              fast    fall          0.8         +0.772       pass
fe_lane2[5]   slow    fall          0.8         +0.723       pass
              fast    fall          0.8         +0.772       pass
fe_lane2[6]   slow    fall          0.8         +0.704       pass
              fast    fall          0.8         +0.766       pass
fe_lane2[7]   slow    fall          0.8         +0.708       pass
              fast    fall          0.8         +0.768       pass
fe_valid2     slow    fall          0.8         +0.704       pass
              fast    fall          0.8         +0.762       pass
link 2        slow    spread        0.6         +0.400       pass
              fast    spread        0.6         +0.537       pass
fe_lane3[0]   slow    rise          0.8         +0.548       pass
              fast    rise          0.8         +0.744       pass
fe_lane3[1]   slow    rise          0.8         +0.555       pass
              fast    rise          0.8         +0.746       pass
fe_lane3[2]   slow    rise          0.8         +0.532       pass
              fast    rise          0.8         +0.738       pass
fe_lane3[3]   slow    rise          0.8         +0.532       pass
              fast    rise          0.8         +0.738       pass
fe_lane3[4]   slow    rise          0.8         +0.542       pass
              fast    rise          0.8         +0.741       pass
fe_lane3[5]   slow    rise          0.8         +0.591       pass
              fast    rise          0.8         +0.739       pass
fe_lane3[6]   slow    rise          0.8         +0.592       pass
              fast    rise          0.8         +0.740       pass
fe_lane3[7]   slow    rise          0.8         +0.591       pass
              fast    rise          0.8         +0.739       pass
fe_valid3     slow    rise          0.8         +0.539       pass
              fast    rise          0.8         +0.740       pass
link 3        slow    spread        0.6         +0.423       pass
              fast    spread        0.6         +0.571       pass
out_valid     slow    fall early    1.0         +0.143       pass
              fast    fall early    1.0         +0.425       pass
out_data[0]   slow    fall early    1.0         +0.141       pass
              fast    fall early    1.0         +0.424       pass
out_data[1]   slow    fall early    1.0         +0.147       pass
              fast    fall early    1.0         +0.425       pass
out_data[2]   slow    fall early    1.0         +0.143       pass
              fast    fall early    1.0         +0.424       pass
out_data[3]   slow    fall early    1.0         +0.145       pass
              fast    fall early    1.0         +0.424       pass
out_data[4]   slow    fall early    1.0         +0.117       pass
              fast    fall early    1.0         +0.409       pass
out_data[5]   slow    fall early    1.0         +0.114       pass
              fast    fall early    1.0         +0.409       pass
out_data[6]   slow    fall early    1.0         +0.144       pass
              fast    fall early    1.0         +0.424       pass
out_data[7]   slow    fall early    1.0         +0.142       pass
              fast    fall early    1.0         +0.423       pass
out_data[8]   slow    fall early    1.0         +0.132       pass
              fast    fall early    1.0         +0.438       pass
out_data[9]   slow    fall early    1.0         +0.131       pass
              fast    fall early    1.0         +0.438       pass
out_data[10]  slow    fall early    1.0         +0.130       pass
              fast    fall early    1.0         +0.437       pass
out_data[11]  slow    fall early    1.0         +0.131       pass
              fast    fall early    1.0         +0.438       pass
out_data[12]  slow    fall early    1.0         +0.123       pass
              fast    fall early    1.0         +0.435       pass
out_data[13]  slow    fall early    1.0         +0.122       pass
              fast    fall early    1.0         +0.434       pass
out_data[14]  slow    fall early    1.0         +0.123       pass
              fast    fall early    1.0         +0.434       pass
out_data[15]  slow    fall early    1.0         +0.123       pass
              fast    fall early    1.0         +0.434       pass
============  ======  ============  ==========  ===========  =======

1.4 Release 1.1 views
---------------------

Release 1.1 is a functional ECO made on the routed databases of release
1.0. ``make eco-handoff`` builds its views into ``build/eco/handoff``
with the steps of sections 1.1 to 1.3, from the ECO's database, final
files and views of each level. How each view of release 1.1 is made is
listed below.

=========  =============================================  =============================================
View       ttm_beam                                       ttm_top
=========  =============================================  =============================================
GDS        ECO layout, copied                             ECO layout with the seal ring and fill,
                                                          copied
LEF        the ECO's own, copied                          written from the ECO database in the slow
                                                          corner's session
Liberty    the ECO's own, copied, each corner written     written from the ECO database, one corner a
           in a session of its own on that corner's       session, on the chip's SPEF and the
           SPEF                                           partition's Liberty view of that corner
netlist    the ECO's final Verilog, copied, and a copy    the ECO's final Verilog, copied, and a copy
           with supply pins from the ECO database         with supply pins from the ECO database
SPEF       the ECO's extraction, scaled for slow and      the ECO's extraction without the bond pads,
           fast                                           scaled for slow and fast
SDC        written on the ECO database with the slow      written on the ECO database with the slow
           and fast SPEF, read back at both corners       and fast SPEF, read back at both corners
reports    none                                           pin order from the ECO's final DEF, pin
                                                          margins on the ECO's netlists and the slow
                                                          and fast SPEF of both levels
=========  =============================================  =============================================

Each level's ECO extracts its routed wires once with the platform's
nominal rules, the chip with its bond pads off the port nets as in
release 1.0. Sign-off times setup with maximum and hold with minimum RC,
which on this platform are the nominal rules with the capacitance scaled
by 1.12 and 0.88 (the ``*C_UNIT`` lines of sign-off's own corner files).
The slow SPEF of each level is therefore the nominal extraction with
``*C_UNIT 1.12 PF`` and the fast SPEF the same with ``*C_UNIT 0.88 PF``.
Resistance is left nominal in both, as in sign-off's files. The chip's
Liberty sessions read the chip's file of their corner, where those of
release 1.0 extracted the nominal wires themselves. The typical session
reads the nominal extraction, which is not handed off. ``make eco-handoff`` fails unless the slow and fast SPEF of
both levels carry these units.

1.5 Changes in release 1.1
--------------------------

The changes that an integrator of release 1.0 sees in release 1.1 are
listed below.

=================  ===========================================================
Change             Seen by the integrator
=================  ===========================================================
Corner             The slow SPEF carries maximum and the fast SPEF minimum RC
parasitics         at both levels, and each corner's Liberty view of the
                   partition and of the chip is written on that corner's
                   parasitics. In release 1.0 both files held the nominal
                   wires, so setup and hold timed with its views were
                   optimistic against sign-off by the wire share of each
                   path.
BIST               While BIST runs, the words queued in a beam's channel
                   FIFOs, prefetch buffers and node buffers are discarded
                   without a count, so the FIFOs are empty when bist_en
                   falls. Words that had reached the chip's port buffers, top
                   merge and output FIFO before the start are sent normally.
                   In release 1.0 the queued words survived BIST, and the
                   FIFO level left was then read out of the BIST patterns
                   as records.
Output path halt   out_data reads 0 from an edge after the output path halts.
                   In release 1.0 out_data kept the last beat.
=================  ===========================================================

The pin order, the LEF views of both levels, the partition's SDC files
and the chip's shift mode SDC of release 1.1 are identical to release
1.0's, as the SHA-256 sums of the two hand-off manifests show
(``runs/handoff_manifest.txt`` and ``runs/handoff_manifest_1v1.txt``).
Every other view differs.


1.6 Release 1.2 views
---------------------

Release 1.2 is a second functional ECO, made on the routed databases of
release 1.1. ``make eco2-handoff`` builds its views into
``build/eco2/handoff`` from the 1.2 ECO's database, final files and views
of each level, each view made as in release 1.1 (section 1.4). Every GDS
of release 1.2 is written with zero time stamps in its library and
structure headers, so a rebuild of the same layout gives the same file.
make eco2-handoff on two clean builds of commit a0cf3d6 gave the same 26
SHA-256 sums (runs/handoff_manifest_1v2.txt).

1.7 Changes in release 1.2
--------------------------

The changes that an integrator of release 1.1 sees in release 1.2 are
listed below.

=================  ===========================================================
Change             Seen by the integrator
=================  ===========================================================
SPI after reset    A frame is accepted only when spi_cs_n falls after the core
                   domain has left reset. A frame that spi_cs_n held low
                   across an rst_n pulse, or that rst_n cut in the middle,
                   is ignored to its end: no register is written, no
                   read-to-clear bit is cleared and spi_miso stays low. The
                   host must raise spi_cs_n once before its next frame. In
                   release 1.1 the rest of such a frame was decoded from
                   bit 0.
spi_miso release   The interface now states when spi_miso goes low after
                   spi_cs_n rises: from the third rising edge of core_clk,
                   plus the output delay (interface, section 1.4). The
                   silicon is unchanged; releases 1.0 and 1.1 behave alike.
MISSED_GROUP       A link in soft reset with its LINK_EN bit at 1 now counts
                   every group that closes without its marker. In release
                   1.1 such a link counted none.
CNT_DISCARD        Words discarded while BIST clears the channels are no
                   longer counted. In release 1.1 CNT_DISCARD could rise by
                   up to three per channel at BIST entry.
=================  ===========================================================

The pin order, the LEF views of both levels and the SDC files of both
levels and modes of release 1.2 are identical to release 1.1's, as the
SHA-256 sums of the two hand-off manifests show
(``runs/handoff_manifest_1v1.txt`` and ``runs/handoff_manifest_1v2.txt``),
and so is the pin margin table. Every other view differs.

1.8 Release 2.0 views
---------------------

Release 2.0 is a new layout of both levels from the gated RTL.
``make gated-handoff`` builds its views into ``build/gated/handoff`` from
the 2.0 databases, each made as in release 1.1 (section 1.4): the
partition's slow and fast SPEF are its final extraction with the
capacitance scaled by 1.12 and 0.88, and its Liberty view of each corner
reads the matching file. The chip's slow and fast SPEF are its final
extraction scaled the same way, and its Liberty views read them. The
chip's database for the views is the one after its hold stage
(hold.odb). Two clean builds gave the same 26 SHA-256 sums, listed in
runs/handoff_manifest_2v0.txt.

1.9 Changes in release 2.0
--------------------------

The changes that an integrator of release 1.2 sees in release 2.0 are
listed below. The function at every pin and every register of the
interface is that of release 1.2, apart from the partition port, which
drops a record held across two epoch changes without waiting for a
credit (Pokhara-TTM specification, section 13.6).

=================  ===========================================================
Change             Seen by the integrator
=================  ===========================================================
Die                3,966 x 3,559 um (3,966 x 3,589 um in 1.2). The pin order
                   and the pad sites are unchanged; the pads of the west and
                   east edges move with the shorter edge.
Partition          LEF outline 1,452.96 x 1,179.36 um (1,452.96 x 1,194.48 um
                   in 1.2), pins in the same order and on the same edges.
Power              The partition draws 8.05 mW at the sign-off workload
                   (18.03 mW in 1.2), and the chip 67.79 mW (122.93 mW in
                   1.2), 47.90 mW of it outside the pads.
Views              New LEF and Liberty views of both levels; their Liberty
                   files are written from the scaled corner parasitics.
Scan               Each partition's chain starts at the register nearest
                   its scan_in pin, and the order of registers along every
                   chain differs from 1.2's.
Clock gates        The partition holds 55 clock gates and the top 125. In
                   shift (scan_en at 1) every gate is open, so scan behaves
                   as in 1.2.
=================  ===========================================================

2 Pads and supplies
===================

2.1 Pads
--------

Every pin has a pad cell of the kit's I/O library, 80 um wide and 180 um
deep, and every pad cell has a 70 x 70 um bond pad against its outer
edge. The bond pads lie between the pad ring and the seal ring. The pad
cells are listed below, and section 3 gives their order.

====================================  ======  ============================================
Pad cell                              Count   Pins
====================================  ======  ============================================
sg13g2_IOPadIn                        59      core_clk, rst_n, spi_sclk, spi_cs_n,
                                              spi_mosi, test_mode, scan_en, scan_in[10:0],
                                              fe_clk0..3, fe_valid0..3, fe_lane0..3[7:0],
                                              rec_clk
sg13g2_IOPadOut16mA                   30      out_data[15:0], out_valid, out_fclk,
                                              spi_miso, scan_out[10:0]
sg13g2_IOPadVdd, sg13g2_IOPadVss      6, 6    core supply
sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss  12, 12  pad ring supply
====================================  ======  ============================================

Every input pin must be driven or tied. In functional use test_mode,
scan_en and scan_in[10:0] are tied to 0.

2.2 Supplies
------------

The chip has one core supply and one I/O supply, without power domains.

=======  ===========  ===============  =============================  =====
Supply   Nominal      Timed over       Pads                           Pairs
=======  ===========  ===============  =============================  =====
VDD      1.20 V       1.08 to 1.32 V   sg13g2_IOPadVdd, IOPadVss      6
IOVDD    3.3 V        3.0 to 3.6 V     sg13g2_IOPadIOVdd, IOPadIOVss  12
=======  ===========  ===============  =============================  =====

The core ring is fed from VDD and VSS pads on all four edges, and the
partitions take their supply from the top grid. There is one IOVDD and
IOVSS pair for every four outputs, and at least one on every edge. The
chip draws 122.5 mW in the bench workload, by sign-off's power estimate
of release 1.0 (run ttm_top_full2).

2.3 Board load
--------------

Every output is timed into 10 pF. The output link window of section 4.3
holds for that load on out_data, out_valid and out_fclk alike, since the
window rests on the 18 pins having the same pad and the same load.
Inputs are timed as driven by the kit's sg13g2_buf_4 cell. The lanes and
valid of a link and its fe_clkn should see the same board load and edge
rate, so that their pads delay them alike.


3 Pin order
===========

The pads are listed per edge in the order in which they are placed.
A bus range is placed in the order written, so fe_lane0[7:4] places bit
7 first. Filler cells take the free sites. Each link's group lies beside
the partition that it feeds, the output group is centred on the east
edge, and core_clk sits at the middle of the north edge.

The west edge has 36 sites, listed from north to south.

=====  ===================================================  ===================
Group  Pads                                                 Beside
=====  ===================================================  ===================
1      VDD, VSS, IOVDD, IOVSS
2      fe_lane0[7:4], fe_clk0, fe_valid0, fe_lane0[3:0]     u_beam0
3      VDD, VSS, IOVDD, IOVSS
4      fe_lane1[7:4], fe_clk1, fe_valid1, fe_lane1[3:0]     u_beam1
=====  ===================================================  ===================

The south edge has 42 sites, listed from west to east. Links 2 and 3
take its eastern half, and their words run up the east strip. The scan
pads of chains 1 and 2 sit west of link 2, next to the channel between
u_beam1 and u_beam2 in which those partitions' scan pins lie.

=====  ===================================================  ===================
Group  Pads                                                 Beside
=====  ===================================================  ===================
1      VDD, VSS                                             u_beam1
2      scan_in[1], scan_out[1], scan_in[2], scan_out[2],    centre channel
       IOVDD, IOVSS
3      fe_lane2[7:4], fe_clk2, fe_valid2, fe_lane2[3:0]     u_beam2
4      VDD, VSS, IOVDD, IOVSS
5      fe_lane3[7:4], fe_clk3, fe_valid3, fe_lane3[3:0]     east corner
=====  ===================================================  ===================

The east edge has 36 sites, listed from south to north.

=====  ===================================================  ===================
Group  Pads                                                 Beside
=====  ===================================================  ===================
1      IOVDD, IOVSS, out_data[0:3]                          u_beam2
2      IOVDD, IOVSS, out_data[4:7]
3      IOVDD, IOVSS, out_valid, rec_clk, out_fclk           middle of the edge
4      IOVDD, IOVSS, out_data[8:11]
5      IOVDD, IOVSS, out_data[12:15]                        u_beam3
6      VDD, VSS
=====  ===================================================  ===================

The north edge has 42 sites, listed from west to east.

=====  ===================================================  ===================
Group  Pads                                                 Beside
=====  ===================================================  ===================
1      scan_in[0], scan_in[3:10], test_mode, scan_en
2      IOVDD, IOVSS, scan_out[0], scan_out[3]
3      VDD, core_clk, VSS                                   middle of the edge
4      rst_n
5      IOVDD, IOVSS, scan_out[4:7]
6      IOVDD, IOVSS, scan_out[8:10], spi_miso
7      spi_mosi, spi_cs_n, spi_sclk
=====  ===================================================  ===================

Each edge holds 28 (west), 32 (south), 31 (east) and 34 (north) pads. Scan
chain k runs from scan_in[k] to scan_out[k], with chains 0 to 3 through
u_beam0 to u_beam3.


4 Clocks and windows
====================

4.1 Clocks
----------

Every clock enters by a pad. The clocks are asynchronous to each other,
except out_fclk.

=============  ==================================  ===========  ============================================
Clock          Source                              Frequency    Notes
=============  ==================================  ===========  ============================================
core_clk       board oscillator                    118 MHz      must run for SPI and every register access
fe_clk0..3     front end n, forwarded with link n  100 MHz      lanes captured on its falling edge
rec_clk        recorder FPGA                       100 MHz      drives the output link
out_fclk       generated from rec_clk              100 MHz      output data switches on its rising edge,
                                                                the recorder samples on its falling edge
=============  ==================================  ===========  ============================================

In shift mode every clock pad is driven at 25 MHz, and test_mode and
scan_en are 1. test_mode is 0 in functional use.

4.2 Input links
---------------

A TDC word takes four beats of eight lanes, most significant byte first,
with fe_validn high on all four beats. The link counts beats from an
idle beat (fe_validn low) and waits for one after any reset or loss of
framing, so the front end leaves at least one idle beat before every
marker word. The lanes and valid are captured on the falling edge of fe_clkn, and the
window at the pins and the chip's share of it are given below.

===============================================  ==========  ====================
Figure                                           Value       Held by
===============================================  ==========  ====================
lanes and valid stable before fe_clkn falls      1.8 ns      front end and board
lanes and valid stable after fe_clkn falls       1.8 ns      front end and board
clock-to-data mismatch, pin to capture register  +/-0.8 ns   chip, both corners
spread of the lanes within a link                0.6 ns      chip, both corners
fe_clkn insertion                                3.5 ns max  chip
fe_clkn skew over the capture registers          0.5 ns max  chip
===============================================  ==========  ====================

The window is counted at the chip's pins, so the front end's launch and
the board's trace skew between fe_clkn and its lanes must together stay
inside it. The mismatch and spread count rising and falling data.

4.3 Output link
---------------

A record takes four beats of out_data[15:0], most significant half-word
first, with out_valid high on each beat. Records follow without a gap
while the output FIFO holds one, and out_valid is low for at least one
beat after every 1,024 records and after an output path reset. The
recorder therefore frames records by counting four valid beats from the
first valid beat after a low one, and it drops a record whose out_valid
falls before its fourth beat, which only a reset can cause.

out_data and out_valid switch within +/-1.0 ns of the rising edge of
out_fclk at the pins, into 10 pF, at both corners. out_fclk is rec_clk
forwarded through matched delay cells and its own pad, and it runs
whenever rec_clk runs, in reset too. The recorder samples on the falling
edge of out_fclk, half a rec_clk period after the rising edge. With
rec_clk at 50% duty cycle the data is stable about 4.2 ns before and
4.3 ns after that edge at the slow corner. A duty cycle away from 50%
takes from one side of that margin.


5 Reset and bring-up
====================

5.1 Reset
---------

rst_n is held low while the supplies come up and for at least 20 ns
(two cycles of the 10 ns clocks) once core_clk and rec_clk run. The
core_clk and rec_clk domains leave reset two or three edges of their own
clock after rst_n rises. Each beam and the core side of each link leave
reset on the fifth or sixth core_clk edge, and the fe_clkn side of a link
on the second or third falling edge of fe_clkn after the third or fourth
core_clk edge, within 64 ns of rst_n rising. A link takes beats from
that edge, so the front end's first idle beat must be sampled 64 ns or
more after rst_n rises. An idle beat on the fourth falling edge of
fe_clkn can be missed, and the marker after it is then lost. A domain
whose clock starts later counts these edges from the start of its
clock. After reset every beam is
disabled, every link is enabled in LINK_EN, and every beam is respected
in BEAM_MASK.

The soft resets in the top CTRL register are written over SPI, so the
shortest one, two writes of CTRL in consecutive frames (5.6 us at
10 MHz), is far longer than any of them needs. The output path reset
completes a handshake with the rec_clk side. While rec_clk is stopped it
is never acknowledged, and the merge waits until rec_clk returns or
rst_n is asserted. The record on the output link when rst_n falls is cut
short and must be treated as lost.

5.2 SPI
-------

SPI is mode 0: spi_mosi is sampled on the rising edge of spi_sclk and
spi_miso changes after its falling edge. Both are oversampled on
core_clk, which must run for every access. A frame is 56 bits, most
significant bit first, with spi_cs_n low throughout.

=========  ===================================================
Bits       Content
=========  ===================================================
[55]       1 write, 0 read
[54:40]    word address, 15 bits
[39:32]    turnaround, ignored on spi_mosi, 0 on spi_miso
[31:0]     write data on spi_mosi, or read data on spi_miso
=========  ===================================================

A write takes effect after the 56th bit. A read starts after the 16th
bit, and its data leaves in bits [31:0]. A frame cut short by spi_cs_n
rising is discarded. spi_miso is low while spi_cs_n is high and outside
the read data. An access with address bit [14] or [13] set is ignored
and reads 0. An access to a beam in reset or during BIST is refused, so
a read returns 0, a write has no effect, and top STATUS[13] is set. A
frame is accepted only if spi_cs_n falls after the core domain has left
reset.

The timing at the pins is given below for core_clk at 118 MHz. Each SPI
pin passes a two-stage synchronizer, so the pins need two to three
core_clk cycles (17 to 25.4 ns) to be seen, and spi_miso follows a
falling edge of spi_sclk by as much, plus the pads.

=================================================  ============
Figure                                             Value
=================================================  ============
spi_sclk frequency                                 10 MHz max
spi_sclk high time and low time                    45 ns min
spi_cs_n falling to the first spi_sclk rise        20 ns min
last spi_sclk rise to spi_cs_n rising              20 ns min
spi_cs_n high between frames                       20 ns min
spi_mosi stable before a spi_sclk rise             10 ns min
spi_mosi held after a spi_sclk rise                20 ns min
spi_miso valid after a spi_sclk fall, into 10 pF   35 ns max
=================================================  ============

A master that changes spi_mosi on the falling edge of spi_sclk and keeps
the high and low times meets the spi_mosi times with margin, and the
45 ns low time leaves at least 10 ns of spi_miso setup to the rising
edge. These figures follow from the synchronizer cycles and the pad
delays at the slow corner. The spi_miso figure is also measured on the
release 2.0 layout by the project's pin margin check, from a spi_sclk
edge at its pin through the two synchronizer stages and miso_q to the
spi_miso pin into 10 pF: 32.99 ns at the slow corner and 28.58 ns at
the fast one. On the release 1.2 layout the same check gives 34.72 ns
and 29.13 ns. The other figures, and spi_miso on the layouts of
releases 1.0 and 1.1, were not measured.

5.3 Register addresses
----------------------

An SPI frame carries a 15-bit word address. Top register a is at address
a. Register r of beam b is at 0x1000 + 0x400 x b + r. For example, CTRL
of beam 2 is at 0x1800, and the calibration word of beam 1, channel 3,
fine code 5 is at 0x1000 + 0x400 + 0x200 + 3 x 0x80 + 5 = 0x1785.

5.4 Bring-up order
------------------

The chip is brought up over SPI in the order below.

1. Read ID (0x000) and check 0x54544D31.
2. Run BIST if it is wanted (section 6), because BIST overwrites the
   calibration tables.
3. Load the calibration table of each beam while the beam is disabled,
   512 words at beam addresses 0x200 to 0x3FF. Within each channel the
   table must be non-decreasing in the fine code, as a code-density
   calibration is. At 10 MHz a table takes about 2.9 ms.
4. Write MARKER_DELAY and CHAN_DELAY[0] to [3] of each beam.
5. Write the range gates of each channel (GATE start and stop, then
   GATE_EN).
6. Write WATERMARK of each beam if 384 words does not suit.
7. Enable the links in use in LINK_EN, with their soft resets clear in
   CTRL, and check that STATUS[12:9] shows them framed.
8. Set CTRL.enable in each beam in use and its bit in BEAM_MASK. Each
   beam starts with its first marker.
9. Write SHOT_WINDOW. The window must exceed the largest skew between the
   links' markers of one fire and be shorter than the fire period. Until
   it is written the reset value (1027 cycles, 8.7 us) applies, and a new
   value applies from the next group.

After steps 3 and 4, STATUS[2] of each beam reads 0 if no write was
refused, and top STATUS[13] reads 0 if no beam access was refused.


6 BIST
======

BIST tests all twenty SRAMs through their BIST ports. It is started by
writing 1 to BIST_CTRL[0] while every beam is out of reset and disabled,
and otherwise it is refused with BIST_CTRL[3] set. The register bits are
listed below.

=====  ========================================================
Bit    Function
=====  ========================================================
[0]    start (write 1, reads 0)
[1]    busy
[2]    done (cleared by a start)
[3]    refused (set by a refused start, cleared by an accepted one)
=====  ========================================================

A start while BIST_CTRL[1] is 1 is ignored. When a run is done,
BIST_FAIL bit 5b + s flags SRAM s of beam b, where s = 0 to 3 are the
channel FIFOs and s = 4 the calibration table. BIST_FAIL is cleared when
a run starts.

A run writes each of the four patterns of the interface specification
to all 512 addresses of the twenty SRAMs and reads them back, in about
4,120 core_clk cycles (35 us) with its settling and drain.

While BIST runs, the beams drop their words, the records queued in them
are discarded, and SPI accesses to beam registers are refused. After
BIST the calibration tables hold test patterns and must be loaded again.

A beam soft reset during a run is not allowed. The beam takes no BIST
write while it is in reset, so its SRAMs miscompare after the release
and its five BIST_FAIL bits are set, unless the reset lasts until the
run ends.


7 Counters
==========

The counters are 16 bits wide and wrap. One that counts records or hits
can wrap in 65,536 / 25 M = 2.6 ms at full rate, so it is read more
often than that or used as a rate. FRAMING_LOSS and MISSED_GROUP show the
health of each link, and CNT_WM_DROP, CNT_FULL_DROP, CNT_DISCARD and
TOP_DISCARD show where hits were lost.

Counts are taken as the difference of two reads, modulo 65,536. Over an
interval without a reset, a BIST run or a loss of framing, and with the
chip drained at its start and end, every word is counted once, and the balances
below hold. The sums run over the four channels of a beam, or over the
four beams.

=====================================  ===========================================================
Quantity                               Counted as
=====================================  ===========================================================
hits and markers sent on link b        CNT_HITS + sum of CNT_WM_DROP + sum of CNT_FULL_DROP +
                                       CNT_NO_MARKER + CNT_DISABLED + CNT_MARKERS of beam b
records at the output pins             OUT_RECORDS, or sum of (CNT_HITS - CNT_DISCARD) - TOP_DISCARD
=====================================  ===========================================================

CNT_DISABLED counts markers as well as hits. Stale records (CNT_STALE,
TOP_STALE) leave the chip and count as records.


8 End of run, dead links and recalibration
==========================================

When the laser stops, CTRL.flush is set in each enabled beam, so that the
last records leave without waiting for a bound. Once STATUS.drained reads
1 in every beam, the at most 54 records in the top's port buffers, node
buffers and output FIFO leave within about 2.2 us. Flush is cleared before the next run. A word that arrives
while flush is set may leave out of order against records already sent,
so flush is used only once the links have stopped.

A beam whose link is dead holds every other beam back. Its bit is then
cleared in BEAM_MASK, so that the top ignores its bound, and in LINK_EN,
so that its missing markers open no group and count as no missed group,
and its CTRL.enable is cleared. When the link returns, its soft reset is
pulsed to restore framing, its LINK_EN bit and the beam's CTRL.enable are
set, and its BEAM_MASK bit is set again. The beam then waits for its
first marker.

The chip keeps time order without these steps. While the dead link's
LINK_EN bit stays set, its missed groups resynchronise the beam and its
bound follows the shot, so the other beams are not held back. If
LINK_EN is cleared but the beam stays in BEAM_MASK, the other beams'
records wait until they are stale, about 65 shots, and leave in order.
Those that wait through two epoch changes in their beam or 120 shots at
the top are discarded and counted (CNT_DISCARD, TOP_DISCARD). The steps
above avoid that loss and latency.

To recalibrate a beam in a run, its CTRL.enable is cleared. The beam
drops new words, its queued records leave in order, and STATUS.drained
rises. The table and delays are written, and CTRL.enable is set again.
