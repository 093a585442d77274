.. ----------------------------------------------------------------
.. interface.rst  Pokhara-TTM ports, registers and transfers
.. ----------------------------------------------------------------

==========================================
Pokhara-TTM interface specification
==========================================

Pokhara-TTM merges the time tags of four TDC links into one time-ordered
stream of 64-bit records. This specification gives what is seen at the
pins of the chip (ttm_top), at the ports of the beam partition
(ttm_beam) and in the registers, and the outcome wherever two requests
meet on one address or resource. Every number that verification needs is
given here once, apart from the minimum reset lengths, which are derived
in the Pokhara-TTM specification, section 3.5.

1 Chip pins
===========

1.1 Pin list
------------

The chip pins are listed in the following table. Every signal pin has its
own pad cell, an ``sg13g2_IOPadIn`` for inputs and an ``sg13g2_IOPadOut16mA``
for outputs.

===================  =====  ======  ===========  ==========================================
Pin                  Dir    Width   Clock        Function
===================  =====  ======  ===========  ==========================================
core_clk             in     1       (clock)      core clock, 118 MHz (8.474 ns)
rst_n                in     1       async        chip reset, active low
spi_sclk             in     1       async        SPI clock, mode 0, at most 10 MHz
spi_cs_n             in     1       async        SPI chip select, active low
spi_mosi             in     1       async        SPI data in
spi_miso             out    1       core_clk     SPI data out, low from the third core_clk
                                                 edge after spi_cs_n rises (section 1.4)
test_mode            in     1       static       1 in every test mode
scan_en              in     1       static       scan shift enable
scan_in[10:0]        in     11      (per chain)  scan chain inputs
scan_out[10:0]       out    11      (per chain)  scan chain outputs
fe_clk0..fe_clk3     in     1 each  (clock)      forwarded clock of link n, 100 MHz
fe_lane0..3[7:0]     in     8 each  fe_clkn      lanes of link n, captured on the falling edge
fe_valid0..3         in     1 each  fe_clkn      beat valid of link n, captured on the falling edge
rec_clk              in     1       (clock)      recorder clock, 100 MHz
out_fclk             out    1       rec_clk      rec_clk forwarded with the output data
out_data[15:0]       out    16      out_fclk     output lanes, switch on the rising edge of out_fclk
out_valid            out    1       out_fclk     output beat valid
===================  =====  ======  ===========  ==========================================

1.2 Input link
--------------

A TDC word is 32 bits and takes four beats of eight lanes, most significant
byte first, with fe_validn high on all four beats. Lanes and valid are
stable from 1.8 ns before to 1.8 ns after each falling edge of fe_clkn.
The fields of a word are listed below.

=========  =====================================================
Bits       Content
=========  =====================================================
[31:30]    type: 00 hit, 01 transmit marker, 10 and 11 reserved
[29:28]    channel
[27:7]     coarse count, 21 bits, in TDC periods Tc
[6:0]      fine-interpolator code
=========  =====================================================

The assembler counts beats from an idle beat (fe_validn low). After any
reset of the link, and after a word of reserved type, it discards beats
until it has seen an idle beat. The front end must leave at least one
idle beat before every marker word. A word of reserved type is passed to
its beam as type 10, which the beam drops and counts.

FRAMING_LOSS[n] counts a loss of framing for each word of reserved type,
each word cut short by an idle beat (fe_validn falling before its fourth
beat) and each word that finds no room in the link FIFO, where a pending
resynchronisation word goes first. A reset is not counted. After each
loss of framing the top also sends a resynchronisation word to the
link's beam (section 2.1).

A word is passed on at the next falling edge of fe_clkn after its fourth
beat. A front end therefore gives at least one more falling edge of
fe_clkn after its last word before it stops the clock.

1.3 Output link
---------------

A record takes four beats of out_data[15:0], most significant half-word
first, with out_valid high on each beat. Records follow without a gap
while the output FIFO holds one, except that out_valid is low for at
least one beat after every 1,024 records and after an output-path reset.
The recorder samples on the falling edge of out_fclk. The fields of a
record are listed below.

=========  =====================================================
Bits       Content of a record
=========  =====================================================
[63:62]    type, 00 hit
[61:60]    beam
[59:58]    channel
[57:56]    zero
[55:32]    shot number bits [31:8]
[31:24]    shot number bits [7:0]
[23:1]     time of flight, units of Tc/128, saturated at 2^23-1
[0]        in_gate
=========  =====================================================

Bits [31:0] are the merge key. Records leave in key order, compared as
described in section 4.

1.4 SPI
-------

SPI is mode 0 (sampled on the rising edge of spi_sclk, changed after its
falling edge), oversampled on core_clk. A frame is 56 bits with spi_cs_n
low throughout, most significant bit first, with the fields below.

=========  =====================================================
Bits       Content
=========  =====================================================
[55]       1 write, 0 read
[54:40]    word address, 15 bits
[39:32]    turnaround, ignored on spi_mosi, 0 on spi_miso
[31:0]     write data on spi_mosi, or read data on spi_miso
=========  =====================================================

A write takes effect after the 56th bit. A read is started after the 16th
bit and its data is shifted out in bits [31:0]. A frame cut short by
spi_cs_n rising is discarded. spi_miso is low outside the read data bits.
It is driven from a core_clk register, which sees spi_cs_n through a
two-stage synchronizer, so after spi_cs_n rises inside the data bits of a
read spi_miso can hold the current bit for two more core_clk cycles. It
is low from the third rising edge of core_clk after spi_cs_n rises, plus
the output delay, until spi_cs_n falls again. spi_sclk must have a high time
and a low time of at least 45 ns.

Address bit [12] selects the space: 0 the top registers (section 3),
1 the beam registers (section 5) of beam address[11:10], at beam address
[9:0]. Address bits [14:13] must be 0; an access with either set is
ignored and reads 0.

1.5 Resets
----------

The chip has the reset pin rst_n and nine soft resets in the top CTRL
register (section 3), which hold their logic in reset while their bit is
1. What each reset shows at the pins and at the beam ports is listed
below.

==================  ====================================================================
Reset               Seen at the pins and ports
==================  ====================================================================
rst_n               Asserted asynchronously. spi_miso, out_valid and out_data are 0 and
                    every register takes its reset value, so every soft reset ends. The
                    record on the output link when rst_n falls is cut at an arbitrary
                    point and must be treated as lost. The core_clk and rec_clk
                    domains leave reset on the second or third rising edge of their
                    clock after rst_n rises, each beam and the core side of each link
                    on the fifth or sixth core_clk edge, and the fe_clkn side of each
                    link as given below the table.
link soft reset n   The lanes of link n are ignored and the words of the link held in
                    the chip are lost. After release the link accepts beats from its
                    first idle beat, and beam n receives a resynchronisation word before
                    any word of the link.
beam soft reset b   The beam's rst_n port is low (section 6.3), so its registers take
                    their reset values and the beam is disabled after release. The top
                    forwards no word of link b to it and refuses register accesses to
                    it. Records of the beam already in the top's port buffer leave in
                    order.
output path         out_valid falls on a rising edge of rec_clk, in the output window
                    like any other transition, and never inside a beat. out_data goes
                    to 0 on a later edge. The records in the output FIFO are lost, and
                    the merge waits. After release out_valid stays low for at least one
                    beat before the first record.
==================  ====================================================================

rst_n reaches the beams and the links through the core domain's soft
reset requests, which load on the third or fourth rising edge of
core_clk after rst_n rises, and each then passes a synchronizer of its
own. The fe_clkn side of a link leaves reset on the second or third
falling edge of fe_clkn after that core_clk edge. This can be the fifth
falling edge of fe_clkn after rst_n rises or a later one, and it comes
within 64 ns of rst_n rising (four core_clk and three fe_clkn periods).
The link takes beats from the falling edge on which its fe_clkn side
leaves reset. An idle beat sampled 64 ns or more after rst_n rises is
therefore taken. An idle beat on the fourth falling edge can be missed,
and with it the marker that follows, so that the link misses that
marker's group.

The output path reset lets the record on the link end before out_valid
falls, so it never cuts a record short. out_fclk runs whenever rec_clk
runs, in reset too. STATUS[3:0], [7:4] and [8] read 1 from the cycle in
which the reset is requested until the logic behind it has left reset.
While the core domain is in reset, SPI frames are ignored. A frame is
accepted when spi_cs_n falls after the core domain has left reset.

2 Beam partition ports
======================

The ports of ttm_beam are listed below. All are synchronous to core_clk,
and every output is driven by a register. Inputs are registered on entry,
apart from rst_n.

===================  =====  ======  ==========================================
Port                 Dir    Width   Function
===================  =====  ======  ==========================================
core_clk             in     1       core clock
rst_n                in     1       beam reset, asserted asynchronously, released synchronously by the top
in_word[31:0]        in     32      TDC word, valid when in_valid is high
in_valid             in     1       one word per cycle at most (section 2.3)
in_shot[31:0]        in     32      latest shot group number, chip-wide
rec_data[63:0]       out    64      record, or bound while rec_valid is low
rec_valid            out    1       one record per cycle at most
rec_ready            in     1       credit from the top's port buffer
cfg_sel              in     1       register access request, held until cfg_ack
cfg_write            in     1       1 write, 0 read
cfg_addr[9:0]        in     10      word address
cfg_wdata[31:0]      in     32      write data
cfg_rdata[31:0]      out    32      read data, valid with cfg_ack
cfg_ack              out    1       one-cycle end of an access
bist_en              in     1       SRAM test mode for all five SRAMs
bist_addr[8:0]       in     9       BIST address
bist_write           in     1       write the pattern at bist_addr
bist_read            in     1       read bist_addr and compare
bist_pattern[1:0]    in     2       data pattern
bist_fail[4:0]       out    5       sticky miscompare per SRAM
test_mode            in     1       test mode
scan_en              in     1       scan shift enable
scan_in              in     1       scan chain input
scan_out             out    1       scan chain output
beam_id[1:0]         in     2       tied at the top, the beam number
===================  =====  ======  ==========================================

2.1 Words
---------

in_word carries a word from the link, or a control word made by the top.
in_shot always carries the latest group number. With a marker word it is
that marker's group. The word types at this port are listed below.

=====  ========================================================
Type   Meaning at the beam
=====  ========================================================
00     hit
01     transmit marker
10     reserved word from the link, dropped and counted
11     resynchronisation from the top (bits [29:0] zero): the link became
       active, lost framing, or missed a shot group. The beam drops and
       counts hits until its next marker.
=====  ========================================================

The top sends a resynchronisation word to link n's beam when the link
becomes active (LINK_EN[n] at 1 and the link out of reset, after rst_n
too), when an active link loses framing, and when a group window closes
without a marker of an active link. A marker of the link that arrives in
the cycle in which the window expires is the exception. It opens the
next group, and MISSED_GROUP[n] counts, but no resynchronisation word is
sent, because that marker reaches the beam first and a later
resynchronisation word would only drop the new group's hits.
MISSED_GROUP[n] counts every group that closes without the link's marker
while LINK_EN[n] is 1. CNT_RESYNC therefore reads 1 after rst_n on a
beam whose link is enabled, once fe_clkn of the link runs. Hits dropped
while the beam waits for its marker count in CNT_NO_MARKER.

2.2 Records and bounds
----------------------

While rec_valid is high, rec_data holds a record as in section 1.3, with
[61:60] equal to beam_id. While rec_valid is low it holds the beam's bound:

=========  =====================================================
Bits       Content while rec_valid is low
=========  =====================================================
[31:0]     bound key
[32]       no-bound flag, the bound loses to every record
[56:33]    bound shot number bits [31:8]
others     zero
=========  =====================================================

The beam may assert rec_valid in cycle t only if rec_ready was high in
cycle t-2. rec_ready high in one cycle entitles the beam to exactly one
record. The top's four-entry buffer per beam sustains one record per cycle.
In release 2.0 the bound stays below every record that the beam still
holds, however long rec_ready is withheld (section 4).

2.3 Register access
-------------------

The top raises cfg_sel with cfg_write, cfg_addr and cfg_wdata, and holds
them until the cycle in which the beam raises cfg_ack. cfg_sel is low in
the cycle after cfg_ack. cfg_rdata is valid in the cycle of cfg_ack. An
access ends within 12 cycles. A calibration table access waits for a
cycle in which the pipeline does not read the SRAM. The pipeline reads
it for every hit and marker, so the access waits for as long as hits and
markers arrive in every cycle. The wait of at most four cycles and the
end within 12 cycles hold while hits and markers arrive at least two
cycles apart, as the top sends them.

2.4 BIST
--------

While bist_en is high, all five SRAMs are driven from their BIST ports and
the functional logic does not access them. bist_write writes the pattern
at bist_addr in all five. bist_read reads bist_addr in all five and
compares the data two cycles later. bist_fail bits are set on a
miscompare and cleared when bist_en rises. Bits [3:0] are channel FIFOs 0
to 3 and bit [4] the calibration table. Patterns, by bist_pattern:

=====  ========================================================
Code   Data written at address a
=====  ========================================================
00     all zeros
01     all ones
10     0101... when a[0] is 0, 1010... when a[0] is 1
11     1010... when a[0] is 0, 0101... when a[0] is 1
=====  ========================================================

3 Top registers
===============

Top registers are 32 bits wide. Fields not listed read 0 and ignore
writes. Counters are 16 bits, wrap, and are read-only.

==========  ===============  ====  ==========  ==================================================
Address     Name             Acc   Reset       Fields
==========  ===============  ====  ==========  ==================================================
0x000       ID               RO    0x54544D31  identity
0x001       CTRL             RW    0x00000000  [3:0] link soft reset, [7:4] beam soft reset,
                                               [8] output path soft reset
0x002       LINK_EN          RW    0x0000000F  [3:0] links whose words are forwarded and whose markers join groups
0x003       BEAM_MASK        RW    0x0000000F  [3:0] beams whose bounds the top merge respects
0x004       SHOT_WINDOW      RW    0x00000403  [15:0] group window in core_clk cycles (1027 is 8.7 us)
0x005       SHOT             RO    0           latest group number
0x006       BIST_CTRL        RW    0           [0] start (write 1, reads 0), [1] busy,
                                               [2] done (cleared by a start), [3] refused (set
                                               by a refused start, cleared by an accepted one)
0x007       BIST_FAIL        RO    0           [19:0] sticky miscompares, bit 5b+s for beam b, SRAM s
0x008       STATUS           RO    --          [3:0] link in reset, [7:4] beam in reset,
                                               [8] output path in reset, [12:9] link framed,
                                               [13] beam access refused (sticky, cleared by a read)
0x010-013   FRAMING_LOSS[n]  RO    0           framing losses of link n (section 1.2)
0x014-017   MISSED_GROUP[n]  RO    0           groups that link n missed
0x018       TOP_STALE        RO    0           stale records released by the top merge
0x019       TOP_DISCARD      RO    0           records discarded by the top merge
0x01A       OUT_RECORDS      RO    0           records written into the output FIFO
==========  ===============  ====  ==========  ==================================================

A BIST start while BIST_CTRL[1] is 1 is ignored.

4 Merge order
=============

A key is {shot[7:0], tof[22:0], in_gate}. A key k is behind the chip's
shot number s by age(k) = (s[7:0] - k[31:24]) mod 256, and ages of 128 and
more count as 0 (the key is ahead). A key is stale when its age is more
than 64. A stale key wins against a key that is not stale. Otherwise key a
is smaller than key b when (a - b) mod 2^32, read as a signed number, is
negative. A record wins a tie against a bound, and input 0 wins a tie
between records.

Every node input presents a record, a bound, or the no-bound flag. A 2:1
node moves the smaller record into its two-entry output buffer and pops
its input in the same cycle; if the smaller key is a bound it waits. The
no-bound flag loses to every key, and a node whose inputs both present it
passes it on.

Records are discarded and counted where their shot could become
ambiguous. Shots are grouped in epochs of 64 (the epoch changes when
s[31:6] changes). In a beam, a record that was written into its channel
FIFO before the start of the previous epoch, or held in a prefetch buffer
or node buffer across two epoch changes, is discarded when it reaches a
node input. In release 2.0 a record held so at the partition port is
discarded without waiting for rec_ready. At the top, where the full shot
is known, a record 120 or more shots behind is discarded, and a bound 120
or more behind is held at 120 behind.

All stale flags compared in one cycle are taken against the same shot
number, so a record that turns stale never passes a smaller key of the
same shot, and the compare rule gives the order of full shot, TOF and
in_gate for every key within 127 shots.

A beam whose link falls silent while its bit stays set in BEAM_MASK
holds the records of the other beams back by its bound. With LINK_EN
set, each missed group resynchronises the beam, its bound follows the
shot, and records wait no longer than usual. With LINK_EN cleared, the
beam keeps the bound of its last word until that bound has lived
through two epoch changes, and then holds it 64 shots behind. The other
beams' records wait meanwhile. Those that pass two epoch changes in
their beam or 120 shots at the top are discarded and counted
(CNT_DISCARD, TOP_DISCARD), and the rest leave once they are stale,
about 65 shots after their own shot. Every record that leaves keeps the
order of full shot, TOF and in_gate across all beams in BEAM_MASK, apart
from equal keys around a gate write (section 7).
Clearing the beam's bit in BEAM_MASK releases the others at once.

5 Beam registers
================

Beam registers are reached over the cfg port. Fields not listed read 0.

==========  ================  ====  =========  ==================================================
Address     Name              Acc   Reset      Fields
==========  ================  ====  =========  ==================================================
0x000       CTRL              RW    0          [0] enable, [1] flush
0x001       STATUS            RO    --         [0] drained, [1] waiting for marker,
                                               [2] write refused (sticky, cleared by a read)
0x002       WATERMARK         RW    384        [9:0] FIFO level from which out-of-gate hits are dropped
0x003       MARKER_DELAY      RW    0          [23:0] marker delay, units of Tc/65536
0x004-007   CHAN_DELAY[c]     RW    0          [23:0] channel c delay, units of Tc/65536
0x008-00B   GATE_EN[c]        RW    0          [GATES-1:0] enabled gates of channel c
0x010       CNT_HITS          RO    0          hits written into a channel FIFO
0x011       CNT_MARKERS       RO    0          markers taken
0x012       CNT_RESERVED      RO    0          reserved words dropped
0x013       CNT_RESYNC        RO    0          resynchronisation words
0x014       CNT_NO_MARKER     RO    0          hits dropped while waiting for a marker
0x015       CNT_DISABLED      RO    0          hits and markers dropped while disabled
0x016       CNT_STALE         RO    0          stale records released by the beam root
0x017       CNT_DISCARD       RO    0          records discarded by the epoch rule
0x018-01B   CNT_WM_DROP[c]    RO    0          out-of-gate hits dropped at the watermark
0x01C-01F   CNT_FULL_DROP[c]  RO    0          hits dropped at a full FIFO
0x040-07F   GATE              RW    0          channel c gate g: start at 0x40+16c+2g, stop at 0x41+16c+2g,
                                               [22:0] in TOF units. Gates g of GATES and above read 0 and
                                               ignore writes
0x200-3FF   CAL               RW    --         [15:0] calibration of channel a[8:7], fine code a[6:0],
                                               as a fraction of Tc in units of 2^-16
==========  ================  ====  =========  ==================================================

A write to CAL, MARKER_DELAY or CHAN_DELAY while CTRL.enable is 1 or
STATUS.drained is 0 is refused: it is acknowledged, has no effect, and
sets STATUS[2]. Gates, gate enables and WATERMARK can be written at any
time and act from the next word.

6 Beam function
===============

6.1 Pipeline
------------

The beam processes its words in order, through the stages below.

=========  ==================================================================
Stage      Work
=========  ==================================================================
decode     type, channel, coarse, fine
extend     40-bit coarse count, whose upper 19 bits increment when the 21-bit
           coarse count falls. Only hits and markers step the extension, and
           the coarse field of a type 10 or 11 word is ignored
calibrate  read {channel, fine} from the calibration SRAM, a 16-bit fraction of Tc
correct    T = {coarse, fraction} minus the channel delay, or the marker delay
tag        a marker loads the shot register from in_shot and stores its T,
           and a hit gets TOF = bits [31:9] of T - T_marker, which is the
           difference rounded down to units of Tc/128, saturated at 2^23-1,
           with negative values clamped to zero
gate       in_gate = 1 when any enabled gate g of the channel has start <= TOF < stop
admit      drop or write into the channel FIFO
=========  ==================================================================

Admission, in order of precedence: a hit while the beam is disabled is
dropped and counted in CNT_DISABLED (markers too); a hit while waiting for
a marker in CNT_NO_MARKER; a hit at a full FIFO in CNT_FULL_DROP; an
out-of-gate hit at a FIFO level at or above WATERMARK in CNT_WM_DROP. The
level counts the words in the SRAM FIFO. Reserved and resynchronisation
words count in CNT_RESERVED and CNT_RESYNC whether the beam is enabled
or not.

The beam waits for a marker after reset, after a type 11 word, and after
CTRL.enable rises.

6.2 Bound
---------

The beam's bound is computed from the last word that left the pipeline
(hit or marker). Its TOF is that word's TOF less the largest channel delay
rounded up to TOF units, less 128 (one Tc), clamped at zero; its shot is
that word's shot, and its in_gate bit is 0. After a marker the bound is
{shot[7:0] of that marker, 0, 0}. While the beam waits for a marker it
is {in_shot[7:0], 0, 0}. An empty channel presents the beam's bound. A
channel with a SRAM read in flight and an empty prefetch buffer presents
the key that it last released, as a bound.
When CTRL.flush is 1, or CTRL.enable is 0, and the pipeline holds no
word, an empty channel presents the no-bound flag. A bound that has lived
through two epoch changes without a new word is held at
{in_shot[7:0] - 64, 0, 0}.

6.3 Reset values at the port
----------------------------

While rst_n is low, rec_valid and cfg_ack are 0, rec_data is zero apart
from the no-bound flag rec_data[32], which is 1, and bist_fail is 0.

7 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is as
listed below, or the order between them is free as stated. STATUS.drained
of a beam is 1 while its pipeline, channel FIFOs, prefetch buffers and
node buffers hold no word or record.

==================================  ====================================================================
Requests                            Outcome
==================================  ====================================================================
calibration SRAM read by the        The pipeline wins. The access waits for a cycle without a pipeline
pipeline and a CAL access           read, at most four cycles, and then completes as in section 2.3.
channel FIFO written and read in    A read never addresses the word written in the same cycle. The read
one cycle                           side sees the write one cycle later, so a word written into an
                                    empty FIFO can be read from the next cycle on.
CAL, MARKER_DELAY or CHAN_DELAY     The write is refused as in section 5. It is acknowledged, has no
written while CTRL.enable is 1 or   effect and sets STATUS[2].
STATUS.drained is 0
gate, GATE_EN or WATERMARK          The write acts on every word that enters the gate stage (the admit
written in traffic                  stage for WATERMARK) after the cycle of its cfg_ack. For a word in
                                    flight at that time the order is free, so it sees the old or the
                                    new value. A gate's start and stop are separate registers, so a gate
                                    that must change as a whole is disabled in GATE_EN while it is
                                    rewritten. Two hits of one channel with equal shot and TOF on
                                    either side of the write leave in arrival order, whatever their
                                    in_gate bits.
BIST and functional use             A start is refused, with BIST_CTRL[3] set, unless every beam is out
                                    of reset and has CTRL.enable 0. While bist_en is high no functional
                                    SRAM access occurs. A word in a beam's pipeline is dropped and the
                                    words queued in its channel FIFOs, prefetch buffers and node
                                    buffers are discarded, without a count, so the FIFOs are empty
                                    when bist_en falls. The calibration tables then hold BIST patterns
                                    and are loaded again. While BIST_CTRL[1] is 1, SPI accesses to beam
                                    registers are refused.
CTRL.enable cleared in traffic      New words are dropped and counted in CNT_DISABLED from the cycle
                                    after the write's cfg_ack. For a word that arrives in the cfg_ack
                                    cycle itself the order is free. Words in the pipeline complete and
                                    queued records merge normally. Once the pipeline is empty, every
                                    empty channel shows the no-bound flag, and STATUS.drained rises when
                                    the beam holds nothing.
CTRL.enable set                     The beam waits for a marker (STATUS[1] is 1) and drops hits in
                                    CNT_NO_MARKER until it arrives.
CTRL.flush set, or a BEAM_MASK      Empty channels show the no-bound flag while the pipeline holds no
bit cleared, while words arrive     word, or the top ignores the beam's bound. A record of a word that
                                    arrives afterwards is merged, but its order against records
                                    already released is free. Flush and mask are meant for a link that
                                    has stopped.
register access to a beam in        Refused. A read returns 0, a write has no effect, and top
reset, or during BIST               STATUS[13] is set.
counter read in the cycle in which  The read returns the old or the new value. No increment is lost.
it increments
sticky bit set in the cycle of the  The read returns the old value and the bit stays set.
read that clears it
SHOT_WINDOW written while a window  The open window keeps its length. The new value applies from the
is open                             next group opened.
overlapping resets                  Each domain leaves reset when the last reset covering it is
                                    released. rst_n clears CTRL and so ends every soft reset.
==================================  ====================================================================
