.. ----------------------------------------------------------------
.. integration.rst  Pokhara-TTM notes for chip integration
.. ----------------------------------------------------------------

===============================
Pokhara-TTM integration notes
===============================

Pokhara-TTM takes four 8-lane source-synchronous TDC links and sends one
time-ordered stream of 64-bit records over a 16-lane output link, with
SPI for control. It is a single IHP SG13G2 die of about 3.74 x 3.30 mm
with a full pad ring. The pins, registers and transfers are specified in
the Pokhara-TTM interface specification, and the implementation in the
Pokhara-TTM specification.


1 Hand-off views
================

The Makefile builds the views below for each level from its routed
database.

=========  ===============================================  ===============================================
View       ttm_beam                                         ttm_top
=========  ===============================================  ===============================================
GDS        partition layout                                 chip layout with the four partitions merged
LEF        abstract, signal pins on the east and west       die outline with its pads
           edges, TopMetal1 supply pins
Liberty    timing view at the slow, typical and fast        timing view of the chip pins at the same
           corners, func mode                               corners
netlist    routed Verilog, scan stitched                    routed Verilog, partitions as instances
SPEF       per corner (RC max, nominal, min)                per corner, top level only
SDC        func and shift                                   func and shift
reports    none                                             pin order, lane and output pin margins
=========  ===============================================  ===============================================

The partition is hardened once and placed four times. Timing across the
hierarchy uses the top's SPEF together with the partition's, read per
instance.


2 Supplies
==========

The chip has one core supply and one I/O supply, without power domains.

=======  ===========  ===============  =============================  =====
Supply   Nominal      Timed over       Pads                           Pairs
=======  ===========  ===============  =============================  =====
VDD      1.20 V       1.08 to 1.32 V   sg13g2_IOPadVdd, IOPadVss      6
IOVDD    3.3 V        3.0 to 3.6 V     sg13g2_IOPadIOVdd, IOPadIOVss  12
=======  ===========  ===============  =============================  =====

The core ring is fed from VDD and VSS pads on all four edges, and the
partitions take their supply from the top grid. There is one IOVDD and
IOVSS pair for every four outputs, and at least one on every edge.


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
take its eastern half, and their words run up the east strip.

=====  ===================================================  ===================
Group  Pads                                                 Beside
=====  ===================================================  ===================
1      VDD, VSS                                             u_beam1
2      IOVDD, IOVSS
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
1      scan_in[0:10], test_mode, scan_en
2      IOVDD, IOVSS, scan_out[0:3]
3      VDD, core_clk, VSS                                   middle of the edge
4      rst_n
5      IOVDD, IOVSS, scan_out[4:7]
6      IOVDD, IOVSS, scan_out[8:10], spi_miso
7      spi_mosi, spi_cs_n, spi_sclk
=====  ===================================================  ===================

Each edge holds 28 (west, south), 31 (east) and 38 (north) pads. Scan
chain k runs from scan_in[k] to scan_out[k], with chains 0 to 3 through
u_beam0 to u_beam3.


4 Clocks
========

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


5 Reset and bring-up
====================

5.1 Reset
---------

rst_n is held low while the supplies come up and for at least the
minimum length of the Pokhara-TTM specification, section 3.5, once
core_clk and rec_clk run. Each domain leaves reset two or three edges of
its own clock after rst_n rises, and a domain whose clock starts later
leaves reset two edges after its clock starts. After reset every beam is
disabled, every link is enabled in LINK_EN, and every beam is respected
in BEAM_MASK.

5.2 Register addresses
----------------------

An SPI frame carries a 15-bit word address. Top register a is at address
a. Register r of beam b is at 0x1000 + 0x400 x b + r. For example, CTRL
of beam 2 is at 0x1800, and the calibration word of beam 1, channel 3,
fine code 5 is at 0x1000 + 0x400 + 0x200 + 3 x 0x80 + 5 = 0x1785.

5.3 Bring-up order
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
and otherwise it is refused with BIST_CTRL[3] set. BIST_CTRL[1] is 1
while it runs and BIST_CTRL[2] rises when it is done. BIST_FAIL bit
5b + s then flags SRAM s of beam b, where s = 0 to 3 are the channel
FIFOs and s = 4 the calibration table.

While BIST runs, the beams drop their words, the records queued in them
are discarded, and SPI accesses to beam registers are refused. After
BIST the calibration tables hold test patterns and must be loaded again.


7 Counters
==========

The counters are 16 bits wide and wrap. One that counts records or hits
can wrap in 65,536 / 25 M = 2.6 ms at full rate, so it is read more
often than that or used as a rate. FRAMING_LOSS and MISSED_GROUP show the
health of each link, and CNT_WM_DROP, CNT_FULL_DROP, CNT_DISCARD and
TOP_DISCARD show where hits were lost.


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

To recalibrate a beam in a run, its CTRL.enable is cleared. The beam
drops new words, its queued records leave in order, and STATUS.drained
rises. The table and delays are written, and CTRL.enable is set again.
