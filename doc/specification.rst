.. ----------------------------------------------------------------
.. specification.rst  Pokhara-TTM design specification
.. ----------------------------------------------------------------

===========================
Pokhara-TTM specification
===========================

Pokhara-TTM merges the photon time tags of a four-beam photon-counting
altimeter into one time-ordered stream of 64-bit records. Four front-end
TDC links deliver up to 100 million words per second. Each of four beam
partitions extends, calibrates, tags and gates its hits and stores the
survivors in four channel FIFOs. A merge tree in each partition and one
at the top issue one record per core cycle into an output link that
carries 25 million records per second. The chip is built in IHP SG13G2
with the kit's standard cells, SRAMs and I/O pads, at 118 MHz (core_clk,
8.474 ns).

What is seen at the pins, the partition ports and the registers, and the
order rule of the merge, are given in the Pokhara-TTM interface
specification. This document gives the implementation behind them and
derives its main sizes. Where a figure is a planning estimate it says so,
and the measured value is recorded in the run records.


1 Design and data flow
======================

A word travels through the chip in the steps below, one link per beam
(link n feeds u_beamn).

==========================  =============  ==========================================================
Step                        Clock          Work
==========================  =============  ==========================================================
lane capture                fe_clkn        eight lanes and valid captured on the falling edge
word assembly               fe_clkn        four beats form a 32-bit word, framing checked
link FIFO                   fe_clkn to     eight words, Gray-coded pointers
                            core_clk
shot unit                   core_clk       markers grouped across links, group number on in_shot
beam pipeline               core_clk       decode, extend, calibrate, correct, tag, gate, admit
channel FIFO                core_clk       512 words per channel, two-port SRAM
prefetch and beam tree      core_clk       three 2:1 nodes, one record per cycle
partition port              core_clk       registered on both sides, input register and four-entry
                                           buffer at the top
top tree                    core_clk       three 2:1 nodes over the four beams
output FIFO                 core_clk to    32 records of 64 bits
                            rec_clk
serializer                  rec_clk        four beats of 16 lanes per record
==========================  =============  ==========================================================

Hits arrive faster than the output link can carry them. The channel
FIFOs absorb the difference, and above the FIFO watermark out-of-gate
hits are dropped and counted first, so that in-gate hits reach the
output. The merge never releases a record ahead of one that could still
arrive with a smaller key. Every node input therefore shows a key at all
times, either a record or a bound below every record still to come from
that input.


2 Levels and partitions
=======================

The design has two levels. The beam partition is hardened once and
placed four times, with no parameter override. Each copy learns its beam
number from the tied input beam_id[1:0].

========  ======  ===========================================  =================  ===========================  =============  ========
Level     Copies  Contents                                     Planned cells      Built cells                  Signal layers  Supply
========  ======  ===========================================  =================  ===========================  =============  ========
ttm_top   1       pad ring, four link receivers, shot unit,    about 17,000       26,642 (aba35c7)             Metal1 to      TopMetal2
                  top merge, output FIFO and serializer, SPI                                                   TopMetal1
                  registers, BIST sequencer, reset and clock
                  wrappers
ttm_beam  4       word decode, coarse extension, calibration,  about 13,000       14,679 (aba35c7)             Metal1 to      TopMetal1
                  tagging, range gates, drop policy, four                                                      Metal5
                  channel FIFOs, beam merge tree, beam
                  registers, BIST collar
========  ======  ===========================================  =================  ===========================  =============  ========

The copies are u_beam0 to u_beam3. The number of range gates per
channel, GATES, is the sizing parameter. It is planned at 4 and may be
set from 2 to 8 after the first synthesis, to bring each beam nearest
13,000 cells. Each gate holds 47 register bits per channel (start and
stop of 23 bits, and an enable), so one step of GATES moves 188 flip-flops
per beam.

The built cells are those of the synthesized netlist as sign-off counts
them, with the beam built at GATES = 2. Section 12.1 gives the top's
cells by unit.


3 Clocks, modes and resets
==========================

3.1 Clocks
----------

All clocks enter by pads and are asynchronous to each other, except
out_fclk, which is rec_clk forwarded.

============  ============  ===========  ====================================================
Clock         Pad edge      Period (ns)  Registers
============  ============  ===========  ====================================================
core_clk      north         8.474        partitions, link FIFO read sides, shot unit, merge,
                                         output FIFO write side, SPI, BIST
fe_clk0..3    west (0, 1)   10.0         lane capture, word assembly, link FIFO storage and
              south (2, 3)               write side
rec_clk       east          10.0         output FIFO read side, serializer, output registers
out_fclk      east          10.0         none, generated from rec_clk at its output port
============  ============  ===========  ====================================================

The lanes are captured on the falling edge of their link's clock. The kit
has no negative-edge flip-flop, so the receiver's clock wrapper inverts
fe_clkn, and the input delays are written against the falling edge.

3.2 Modes
---------

There are two modes, func and shift, each with its own constraints. In
shift every clock pad is driven at 25 MHz (40 ns), scan_en and test_mode
are 1, and the reset pin drives every domain's reset directly. Setup
uncertainty is 3% of each period (0.255 ns on core_clk, 0.3 ns on the
10 ns clocks, 1.2 ns in shift) and hold uncertainty is 50 ps.

3.3 What each reset does
------------------------

The chip has one reset pin and nine soft resets in the top CTRL register.
A soft reset bit holds its logic in reset while it is 1. The following
table gives what each reset clears when it acts alone.

======================  ============================================  ==============================================
Reset                   Clears                                        Keeps
======================  ============================================  ==============================================
rst_n (pin)             every register of every domain, all top and   SRAM contents (a FIFO's words are lost with
                        beam registers, counters and pointers         its pointers)
link soft reset n       link n capture and assembly (fe_clkn), both   the shot unit, beam n and every other link
(CTRL[n])               sides of its link FIFO, its forwarding stage
beam soft reset b       every register of u_beamb, so its CTRL is     the top's port buffer for beam b, the SRAM
(CTRL[4+b])             0 and the beam is disabled after release      contents, the other beams
output path             the records in the output FIFO, which the     the merge, which waits while the write side
(CTRL[8])               read side steps over, and out_valid and       refuses writes, and both FIFO pointers, which
                        out_data after the record on the link         are not reset
======================  ============================================  ==============================================

rst_n is asserted asynchronously in every domain. The core_clk and
rec_clk domains are released through two-stage synchronizers of their
own, on the second or third rising edge of their clock after rst_n
rises. A domain whose clock is stopped enters reset all the same and
leaves it two edges after its clock starts. Because the output registers
are cleared asynchronously, the record on the output link when rst_n
falls is cut at an arbitrary point, and the recorder must treat it as
lost.

The beams and the links are released through the core domain's soft
reset request registers (link_hold_n and beam_hold_n in the reset
control), which core_rst_n clears and which load one core_clk edge after
its release, on the third or fourth edge. Each request then passes a
synchronizer of its own. A beam and the core side of a link leave reset
on the fifth or sixth core_clk edge. The fe_clkn side of a link leaves
reset on the second or third falling edge of fe_clkn after its request
loads. That can be the fifth falling edge of fe_clkn after rst_n rises
or a later one, and it comes within 64 ns of rst_n rising (four core_clk
and three fe_clkn periods). The link takes beats from the falling edge
on which its fe_clkn side leaves reset, so a front end's idle beat is
taken if it is sampled 64 ns or more after rst_n rises. An idle beat on
the fourth falling edge is missed in a fraction of clock phases, and the
marker after it is then lost and its group missed.

A link soft reset enters the fe_clkn side through a reset synchronizer
and the core side on the next core_clk edge. Words in the receiver and
the link FIFO are lost. After release the assembler waits for an idle
beat, and the top sends one resynchronisation word to beam n before any
word of the link, so the beam waits for its next marker.

A beam soft reset drives the partition's rst_n port. While it is
asserted, the top reads the beam's link FIFO as usual but does not
forward the words, and it refuses register accesses to the beam. The
records already in the top's port buffer for the beam merge normally.
The beam shows the no-bound flag on its port, so it holds no other beam
back.

The output path reset follows a handshake, so that no beat with
out_valid high carries altered data. The request is raised in core_clk
on the edge after CTRL[8] is set, and from that cycle the output FIFO's
write side refuses writes and the top root waits. The request crosses to
rec_clk through a two-stage synchronizer. The serializer sends the
record on the link to its end and drops out_valid on the next rec_clk
edge, and out_data goes to 0 on the edge after it. From then on the
serializer steps the FIFO's read pointer over one entry per rec_clk
cycle, up to 32 entries, and it raises the acknowledge on the edge after
the FIFO is empty. The acknowledge crosses back to core_clk. The output
path reset never resets either side of the FIFO, so that every pointer
change stays a single Gray step. Release runs the same way. The request
falls once CTRL[8] is 0 and the acknowledge has arrived, the serializer
resumes and lowers the acknowledge once the fall has crossed to rec_clk,
and the write side accepts writes once the lowered acknowledge has
crossed back. The records in the output FIFO are lost. After release
out_valid stays low for at least one beat before the first record. If
rec_clk is stopped the request is never acknowledged and the write side
keeps refusing, which holds the merge until rst_n or the clock returns.

3.4 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The
port behaviour in reset is listed below.

================================  ================================================================
Port                              Behaviour while the logic behind it is in reset
================================  ================================================================
lanes of link n                   beats are ignored, nothing is written into the link FIFO
link FIFO read side               shows empty
beam word port (in_word)          the top holds in_valid low for a beam in reset
beam register port (cfg)          the top raises no cfg_sel to a beam in reset and ends an access
                                  in progress when the reset is asserted, and the SPI access reads
                                  0, has no effect and sets top STATUS[13]
beam record port (rec_*)          a beam in reset drives rec_valid 0 and the no-bound flag, and
                                  the top drives rec_ready 0 to a beam in reset and to every beam
                                  while its own core domain is in reset
output FIFO write side            refuses writes while the output path is in reset
SPI                               frames are ignored while the core domain is in reset
BIST sequencer                    a start is refused unless every beam is out of reset and disabled
================================  ================================================================

A transfer is accepted in the first cycle after the logic behind the port
leaves reset. The beam takes a word in the first cycle after its rst_n
rises (it is disabled then, so it drops and counts the word), and it
answers a cfg access that starts in that cycle. An SPI frame is accepted
when spi_cs_n falls after the core domain has left reset, which is at
most three core_clk cycles after rst_n rises. A link accepts beats from
the first idle beat after its fe_clkn side has left reset.

3.5 Minimum reset lengths
-------------------------

Each reset must be held for at least the length in the table, counted in
cycles of the slowest clock that it clears.

======================  =====================  ==================  =========
Reset                   Slowest clock cleared  Minimum length      Time
======================  =====================  ==================  =========
rst_n                   fe_clkn, rec_clk       2 cycles            20 ns
link soft reset n       fe_clkn                2 cycles            20 ns
beam soft reset b       core_clk               5 cycles            42.4 ns
output path             rec_clk                44 cycles           440 ns
======================  =====================  ==================  =========

The lengths are derived as follows.

rst_n clears every register through its asynchronous reset, so entering
reset needs no clock edge and is unaffected by a stopped clock. The pulse
must cross the pad and the reset tree (planning estimate 3 ns at the slow
corner) and meet the flip-flops' minimum reset pulse width (below 1 ns).
Every transfer between clocks (the Gray pointers of the link and output
FIFOs, the output path handshake) is cleared at both ends at once, so
none can be left half done. Two cycles of a 10 ns clock cover this with
margin.

A link soft reset enters its fe_clkn side without a clock edge and its
core side on the next core_clk edge, within 8.474 ns. From then on both
pointers and both pointer synchronizers are clear. Two fe_clkn cycles
cover the core side's entry with one cycle to spare.

A beam soft reset must clear the partition port's credit loop, which is
five core_clk cycles long (section 11.3). Held for five cycles, every
credit that the top granted before the reset has expired from the top's
count of records in flight when the beam leaves reset, so the beam starts
with no credit outstanding.

The output path reset must complete its handshake (section 3.3). The
request is raised on the core_clk edge after the write (8.5 ns) and
reaches rec_clk within three rec_clk edges (one edge of phase and two of
synchronizer). The record on the link ends within three more edges, and
out_valid falls on the fourth. The read side then steps over at most 32
entries, one per edge, and the acknowledge rises on the edge after. It
reaches core_clk within three core_clk cycles (25.4 ns). The total is
3 + 4 + 32 + 1 = 40 rec_clk cycles and 33.9 ns, under 44 rec_clk cycles.
The core side holds the request until it is acknowledged, so a shorter
request is stretched to this length.

Soft resets are written over SPI, so the shortest soft reset that the
pins can produce is two back-to-back writes of CTRL, one frame apart
(56 spi_sclk periods, 5.6 us at 10 MHz). This exceeds every minimum in
the table, and the soft resets are tested at that length.

3.6 Overlapping resets
----------------------

Each domain leaves reset when the last reset covering it is released. The
resets overlap as follows.

* rst_n clears CTRL, so it ends every soft reset, and a soft reset cannot
  be written while rst_n holds the core domain.
* rst_n during an output path handshake clears both of its sides at
  once, and after rst_n the rec_clk side leaves reset with the rec_clk
  domain, while the write side accepts writes after the eighth or ninth
  core_clk edge after rst_n rises.
* A link soft reset and the soft reset of its beam are independent. A
  resynchronisation word that falls due while the beam is in reset is not
  delivered, because the beam waits for a marker after its own reset.
* A link FIFO read side, covered by rst_n and its link soft reset, leaves
  reset when both are released.


4 Beam pipeline
===============

4.1 Stages
----------

The beam pipeline processes one word at a time, in order, and never
stalls. A link averages one word every four core_clk cycles, because a
word takes 40 ns on the link, and the top passes the words of a link to
its beam at least two cycles apart. The stages are listed below, and
the function of each is given in the Pokhara-TTM interface specification,
section 6.1.

=========  ================================================================
Stage      Implementation note
=========  ================================================================
decode     type, channel, coarse and fine fields registered from in_word
extend     a 40-bit coarse count, whose upper bits increment when the
           21-bit coarse count falls
calibrate  read of {channel, fine} from the 512 x 16 calibration SRAM,
           with DOUT straight into a register
correct    T = {coarse, fraction} less the channel or marker delay
tag        shot number and TOF, or for a marker the shot register loaded
           from in_shot and its T stored
gate       in_gate from the GATES start and stop registers of the channel
admit      drop policy and channel FIFO write
=========  ================================================================

The pipeline therefore reads the calibration SRAM at most every second
cycle, so an SPI access to the table finds a free cycle within four
cycles. The pipeline has priority.

4.2 Shot numbers and markers
----------------------------

Shot numbers are chip-wide. One laser fire reaches all four TDCs, so the
top's shot unit groups the markers of the enabled links as they leave
the link FIFOs. A marker that finds no open group opens group n+1 and
starts a window of SHOT_WINDOW core_clk cycles, and the markers of the
other links within the window join it. Each marker reaches its beam with
its group number on in_shot[31:0], which otherwise carries the latest
group. The shot unit sits in the north strip. Each link's words reach
it from a word register at the link FIFO's read side, and the shot unit
registers its decisions once more before it drives the words and the
group number, so that a marker and its group number arrive together.

The top sends a resynchronisation word (type 11, bits [29:0] zero) to
link n's beam when the link becomes active (LINK_EN[n] at 1 and the link
out of reset, after rst_n too), when an active link loses framing, and
when a group window closes without a marker of an active link. A marker
of the link that arrives in the cycle in which the window expires is the
exception. It opens the next group, and MISSED_GROUP[n] counts, but no
resynchronisation word is sent (resync_pending in the shot unit),
because that marker reaches the beam first and a later resynchronisation
word would only drop the new group's hits. MISSED_GROUP[n] counts every
group that closes without the link's marker while LINK_EN[n] is 1, while
the link is in soft reset too (release 1.2; in earlier releases a link in
soft reset counted none). Reserved words from the link reach the beam as
type 10. After a resynchronisation word, after its own reset and after
CTRL.enable rises, a beam drops and counts hits
(CNT_NO_MARKER) until its next marker, with its bound at
{in_shot[7:0], 0, 0}. No beam can then tag a hit with the shot or
marker time of a fire whose marker it missed.

4.3 Admission, enable and drain
-------------------------------

Clearing CTRL.enable stops the input. New words are dropped and counted
at the beam input (CNT_DISABLED), while the words already in the pipeline
complete and the queued records merge normally. Once the pipeline is
empty, every empty channel shows the no-bound flag, so the beam's last
records leave without waiting for a bound. STATUS.drained rises when the
beam holds no word or record, and calibration and delay writes are then
accepted. Re-enabling waits for a marker.

Calibration and delay writes are refused while the beam is enabled or
undrained, because the bound of section 5.3 rests on a fixed table and
fixed delays. Gates and the watermark may change at any time, because
they change which hits are kept and never a key.


5 Merge trees
=============

5.1 Keys and nodes
------------------

The FIFO word is the merge key, {shot[7:0], tof[22:0], in_gate}. The
order rule (the modular compare, the stale rule, ties and the no-bound
flag) is given in the Pokhara-TTM interface specification, section 4.

A 2:1 node compares its two input keys. If the smaller belongs to a
record, the node moves that record into its own two-entry output buffer
and pops that input, all in one cycle. If the smaller key is a bound, the
node waits. The output shows the oldest buffered record, or, with the
buffer empty, the smaller of the two input keys as the node's own bound.
This compare, select and pop loop cannot be pipelined. It holds a key
multiplexer, a 32-bit compare with the stale check, and the select and
pop (planning estimate 4 ns at the slow corner, against 8.474 ns; the
built loop takes 6.21 to 7.21 ns, section 12).

The node moves a record whenever its buffer holds fewer than two at the
start of the cycle, without looking at the pop from downstream in the
same cycle. Two entries then sustain one record per cycle, and no
combinational path joins the loops of two nodes.

5.2 Channel heads
-----------------

Each channel FIFO feeds its node through a prefetch buffer. A channel
input shows one of the following, in order of precedence.

* The head of its prefetch buffer, when it holds a record.
* The key that the channel last released, as a bound, when a read is in
  flight and the prefetch buffer is empty.
* The no-bound flag, when the FIFO is empty, no read is in flight, the
  pipeline holds no word, and CTRL.flush is 1 or CTRL.enable is 0.
* The beam's bound otherwise.

The key last released is a valid bound for the word in flight only while
the channel's calibration table is non-decreasing in the fine code, as a
code-density calibration is. The table loaded over SPI must meet this.

5.3 Beam bound
--------------

The beam's bound is taken from the last word that left the pipeline, hit
or marker. Its TOF is that word's TOF less the largest channel delay
rounded up to TOF units, less 128 units (one Tc), clamped at zero. Its
shot is that word's shot and its in_gate bit is 0. After a marker the
bound is {shot[7:0] of that marker, 0, 0}. While the beam waits for a
marker it is {in_shot[7:0], 0, 0}.

The derivation is short. The TDC sends words in the order of their raw
coarse count and fine code, so a later word w of the same beam has a
coarse count no smaller than that of the last word v. Its calibrated
time can lie below v's by less than one Tc, since the tables of the
channels differ. Its correction can remove up to the largest channel
delay more than v's did. Hence T(w) > T(v) - Tc - max delay, and the
bound lies below every later key. With in_gate 0 in the bound, and a
record winning a tie against a bound, a record at the bound's TOF is not
held back.

5.4 Epochs and stale keys
-------------------------

A key holds only eight bits of its shot, and the modular compare is exact
only while the compared keys lie within 127 shots. A stalled output can
hold records for longer, so their age is tracked in epochs of 64 shots.
The epoch changes when in_shot[31:6] changes.

Each channel FIFO keeps two snapshots of its write pointer, taken at the
last two epoch changes. A word read from the FIFO is tagged with the
number of snapshots that the read pointer has not yet passed, so 0 for a
word written in the current epoch, 1 for the previous epoch and 2 for an
earlier one. Entries of the prefetch buffers and node buffers carry the
tag, which increments at every epoch change and saturates at 2. A record
with tag 2 is discarded and counted (CNT_DISCARD) when it reaches a node
input. While BIST holds the channels empty, discards are not counted
(release 1.2), because the words queued at BIST entry are discarded
without a count.

A record compared in a beam therefore was written no earlier than the
start of the previous epoch, and is at most 127 shots behind. Its age,
in_shot[7:0] less its shot byte modulo 256, is then exact, and the beam
root rebuilds shot[31:8] from in_shot as the record enters the root's
output buffer. Records leave the beam with their full shot, and the tag
ends there.

A beam bound that has lived through two epoch changes without a new word
is held at 64 shots behind. At the top, where the full shot is known, a
record 120 or more shots behind is discarded (TOP_DISCARD), and a bound
120 or more behind is held at 120 behind. This keeps every key compared
at the top within the compare's 127 shots, with margin.

Within these limits the stale rule of the Pokhara-TTM interface
specification, section 4, applies. Stale records win and leave first, so
a node blocked by an old record after a stall is freed.

Every stale flag is registered one cycle behind the shot. A node works
out the flag of the key that it takes into its buffer or its bound again
from the key's shot byte and the present shot, rather than relying on the
input's flag, which is already a cycle old. It keeps the input's flag as
well, because a key once stale stays stale and a channel's floor bound,
127 shots behind, reads as 128 shots old at the node after a shot change,
an age that the shot byte gives as ahead. A copied flag would be two
cycles behind, and in the cycle after a shot change a record turning
stale could win against a node bound of the same shot whose flag had
not turned, although that bound stood for a smaller record still to
come. With a dead beam kept in BEAM_MASK, records of the other beams
reach that age as a rule, which is how the fault showed (bench run
dead_link).

5.5 Beam tree
-------------

The beam tree has three nodes, one over channels 0 and 1, one over
channels 2 and 3, and their root. The root's output buffer drives the
partition port.

5.6 Partition port
------------------

The port is registered on both sides. ttm_beam drives rec_valid and
rec_data[63:0] from its root buffer. While rec_valid is low rec_data
carries the beam's bound, with rec_data[32] as the no-bound flag. The top
registers rec_valid and rec_data on arrival, and its four-entry buffer
per beam and its bound registers take them from that input register. It
returns rec_ready, asserted while the input register and the buffer have
room for every record that may already be on its way. The depth is
derived in section 11.3.

5.7 Top tree, mask and flush
----------------------------

The top tree has three nodes, one over beams 0 and 1, one over beams 2
and 3, and the root, which writes the output FIFO. Each top input shows
the head of its port buffer, or, with the buffer empty, the beam's
bound.

A beam whose link is dead would hold every other beam back. Clearing its
bit in BEAM_MASK makes the top ignore its bound, and CTRL.flush lets a
beam's last records drain after the laser stops. Under a modular compare
no key value is the largest, so both work through the no-bound flag,
which loses to every record. A node whose inputs both carry the flag
passes it on. A record that enters a beam while its channels show
no-bound may be smaller than a record already released, so the flush is
set only once the link has stopped.

5.8 Protocol models
-------------------

The merge protocol is model-checked in Murphi before its RTL is written,
and make model runs both models outside CI. model/merge_messages.m covers
the messages between channel heads, beam nodes, the partition port and
the top nodes, with bounds, stale keys, epoch tags, enable, mask and
flush. model/node_loop.m follows one node's compare, select and pop loop
and the prefetch cycle by cycle. They check ownership, data, order and
deadlock at the smallest size at which requests collide, and each
counterexample becomes a bench case in +test=model_cases.


6 Memories
==========

The memories below are used, each behind a wrapper. Every SRAM ties A_DLY
and B_DLY to 1 and uses its own BIST port for the BIST collar.

==================  =================================  ======  ====================  ===================
Memory              Implementation                     Count   Clocks                Macro size (um)
==================  =================================  ======  ====================  ===================
calibration table   RM_IHPSG13_1P_512x16_c2_bm_bist    4       core_clk              236.80 x 191.34
channel FIFO        RM_IHPSG13_2P_512x32_c2_bm_bist    16      core_clk, both ports  685.49 x 219.77
link FIFO           flip-flops, 8 x 32                 4       fe_clkn write,
                                                               core_clk read
output FIFO         flip-flops, 32 x 64                1       core_clk write,
                                                               rec_clk read
==================  =================================  ======  ====================  ===================

At the slow corner the SRAM clock-to-DOUT time is 6.56 ns (channel FIFO)
and 6.25 ns (calibration table). With 5% OCV and 0.255 ns uncertainty
this leaves about 1.2 ns of the period for wire, skew and setup, so DOUT
feeds a register with no logic between.

A channel FIFO read never addresses the word written in the same cycle.
The read side sees a write one cycle later, through the registered write
pointer. The link FIFO's read rate (one word in four core_clk cycles,
29.5 M words per second) exceeds its write rate (25 M words per second),
so it holds about three words at most, the pointer synchronization
included. Eight entries give margin and a power of two for the Gray
pointers. The output FIFO's 32 records cover 1.28 us of output while the
merge waits on a bound.


7 Floorplan
===========

7.1 Beam partition
------------------

The four FIFO SRAMs form two strips, two macros on the north edge in R0
and two on the south edge in MX, flush with the core edge. Their pins,
all on one long edge, face the logic band between the strips. The SRAMs
block Metal1 to Metal4, so the band carries the pipeline, the calibration
SRAM at the west end with its pin edge toward the band's centre, and the
merge tree at the east end.

The signal pins lie on Metal3 and are placed as listed below, for the
unmirrored partition.

=============  ==================================================  ================================
Edge           Ports                                               Position
=============  ==================================================  ================================
west           in_word, in_valid, in_shot, cfg, BIST, beam_id      centred on the edge
east           core_clk                                            middle of the edge
east           rec_data, rec_valid, rec_ready, then rst_n          above core_clk
east           test_mode, scan_en, scan_in, scan_out               below core_clk
=============  ==================================================  ================================

The middle of the east edge keeps its place under the MX, R180 and MY
placements of section 7.2, so the clock pins of the two copies in a row
face each other across the centre channel at the middle of the row.

Placed utilization is the placed instance area, macros included, over
the core area, as the placer reports it. The core is set as an area, so
that the placed partition after the scan swap, the trees and repair sits
at 56%. The derivation uses the planning estimates below.

====================================================  ======================
Item                                                  Area (um2)
====================================================  ======================
first netlist, about 13,000 cells                     about 233,000
scan swap, 2,500 flip-flops from sg13g2_dfrbpq_1      about 36,000
(48.99) to sg13g2_sdfrbpq_1 (63.50)
clock tree and repair, 15 to 20% of the first         35,000 to 47,000
netlist
placed cells                                          about 310,000
macros, 4 x 685.49 x 219.77 + 236.80 x 191.34         647,900
core at 56%, (310,000 + 647,900) / 0.56               about 1,710,000
====================================================  ======================

The width is set by the FIFO strips. Each macro keeps a 20 um halo at its
sides, so a strip needs 2 x 685.49 + 4 x 20 = 1,451 um, rounded up to
1,460 um. The height follows from the area, 1,710,000 / 1,460 = 1,171 um,
rounded to whole rows of 3.78 um. The band between the strips, with a
20 um halo below each strip, is about 690 um high. The partition's
outline adds 10 um on every side for the edge pins, about 1,480 x 1,190
um. The floorplan script derives the core again whenever GATES or the
cell count moves.

In the layout, logic keeps 40 um from every SRAM. The rows still run
into that halo and stop 2 um from each macro, and they hold only decap
and filler cells there. Decaps in place of wide fillers raise the
partition's Activ density from 31.8% to 40.3%, which the chip's 35%
density rule needs, since the partitions cover half of the die.

7.2 Chip
--------

The die holds a full ring of 80 x 180 um pads with 180 um corners. Inside
it, the four partitions form a 2 x 2 block, and the top's own logic sits
in strips between the block and the ring.

=======  ==========  ===========  ====================  ================
Copy     Place       Orientation  Word pins face        Record pins face
=======  ==========  ===========  ====================  ================
u_beam0  north-west  R0           west strip, link 0    centre channel
u_beam1  south-west  MX           west strip, link 1    centre channel
u_beam2  south-east  R180         east strip, link 2    centre channel
u_beam3  north-east  MY           east strip, link 3    centre channel
=======  ==========  ===========  ====================  ================

The vertical channel between the columns carries the four record ports,
their resets and scan connections, and the core_clk trunk. At its north
end it holds 4 x 66 record wires, 12 reset and scan wires, scan_en,
test_mode and the clock, about 280 wires. The vertical layers Metal2 and
Metal4 (0.48 um pitch) and TopMetal1 (3.28 um pitch) give 4.47 tracks per
um, of which about 65% can be used beside the via stacks of the channel's
buffers. 280 / (4.47 x 0.65) = 96 um, so the channel is 100 um wide, the
limit. Nothing crosses between the rows, because every pin faces the
channel or an outer strip, so the horizontal gap only keeps the top's
cells and wires 20 um clear of each row and is 40 um high.

The strips are sized from their contents.

===========  =======  ==============================================================
Strip        Depth    Contents and derivation
===========  =======  ==============================================================
north        300 um   top merge at the head of the channel, output FIFO, SPI, BIST,
                      shot unit, reset synchronizers and core_clk root, about
                      390,000 um2 of cells at about 40% over the 3,260 um core width
west         100 um   link 0 and 1 receivers beside their pads, with the capture
                      registers within 100 um of the lanes, and the register and
                      BIST buses to the outer edges of u_beam0 and u_beam1
south        100 um   link 2 and 3 receivers beside their pads
east         100 um   words of links 2 and 3 to u_beam2 and u_beam3 with their
                      register and BIST buses (about 265 wires, which fill about 90 um
                      at 65% of the vertical tracks), and the output registers
                      beside their pads
===========  =======  ==============================================================

Between the pad ring and the strips a 60 um margin holds the core ring
(two 20 um lines 5 um apart, with 10 um clear on each side). The die size
follows.

=========  ===================================================  ========
Direction  Sum (um)                                             Size
=========  ===================================================  ========
width      2 x 180 + 2 x 60 + 100 + 2 x 1,480 + 100 + 100        3,740 um
height     2 x 180 + 2 x 60 + 300 + 2 x 1,190 + 40 + 100         3,300 um
=========  ===================================================  ========

An edge of length L holds (L - 360) / 80 pad sites, so the north and
south edges have 42 sites and the east and west edges 36. The pads are
counted per edge below, with one IOVDD and IOVSS pair for every four
outputs and at least one on every edge.

=====  =======  ========  =============  ================  ======  =====
Edge   Signals  Outputs   IOVDD, IOVSS   VDD, VSS pairs    Pads    Sites
                          pairs
=====  =======  ========  =============  ================  ======  =====
north  26       10        3              1                 34      42
east   19       18        5              1                 31      36
south  24       2         2              2                 32      42
west   20       0         2              2                 28      36
=====  =======  ========  =============  ================  ======  =====

The output group of 29 pads (19 signals and five supply pairs) is centred
on the east edge, with rec_clk and out_fclk at its middle. core_clk sits
at the middle of the north edge, above the head of the centre channel.
Links 2 and 3 fill the eastern half of the south edge, link 3 at the east
end, and their words run up the east strip. The scan pads of chains 1
and 2 sit on the south edge, west of link 2, because the scan pins of
u_beam1 and u_beam2 face the centre channel in the south half. From the
north edge their paths ran about 3.9 mm and were the chip's longest, 0.19
ns short at the slow corner once the merge node changed. The pin order is listed in
the Pokhara-TTM integration notes, section 3, and the floorplan script
places it.


8 Clocking
==========

8.1 Core clock
--------------

The core tree runs from the north pad down the centre channel to the four
partition clock pins, which face the channel in pairs at the middle of
each row (section 7.1), and out along the strips to the top's registers. Insertion from the pad to
any core register or SRAM clock pin is at most 6.0 ns through the
hierarchy, and skew at most 0.8 ns. The top tree delays its own sinks by
the partitions' internal insertion, taken from their timing views. The
planned split at the slow corner is given below.

=========================================  ==================  =================
Segment                                    Insertion (ns)      Skew (ns)
=========================================  ==================  =================
core_clk pad, rising edge                  0.15
top tree, pad to partition clock pins      2.6                 0.15 between pins
partition tree, pin to registers and SRAM  2.4                 0.3 within
top sinks against partition sinks                              0.25
total, planning estimate                   5.15                0.7
limit                                      6.0                 0.8
=========================================  ==================  =================

The partition's tree is built to 2.4 ns and 0.3 ns at most. Built, it
takes 0.50 to 0.76 ns from the partition's clock pin, and the top tree
1.49 to 1.58 ns from the pad to the partition pins (make estimates,
section 12).

8.2 Forwarded clocks and lanes
------------------------------

Each forwarded clock has a small tree of its own over its link's
registers, whose capture registers are placed within about 100 um of the
lane pads. Insertion is at most 3.5 ns and skew over the capture
registers at most 0.5 ns.

At the pins each lane is stable from 1.8 ns before to 1.8 ns after the
falling edge of fe_clkn. The clock-to-data mismatch of each lane, pad to
capture register, must stay within plus or minus 0.8 ns at both corners,
and the spread within a link within 0.6 ns, counting rising and falling
data. With the mismatch at its limit, the capture register still has
margin at the slow corner.

=====================================  ================  ===============
Item (slow corner)                     Setup side (ns)   Hold side (ns)
=====================================  ================  ===============
half window at the pins                1.8               1.8
mismatch at its limit                  -0.8              -0.8
uncertainty                            -0.3              -0.05
setup or hold time, planning           -0.2              -0.05
5% OCV on 1.8 ns of clock and data     -0.18             -0.18
margin                                 0.32              0.72
=====================================  ================  ===============

The input pad passes a rising edge in 0.13 ns and a falling one in
0.68 ns at the slow corner (0.05 and 0.30 ns at fast). Two lanes that
switch in opposite directions would already differ by 0.55 ns of the
0.6 ns spread. Each lane therefore evens out its edges right after the
pad. An AND gate takes the pad output and a delayed copy of it, so a
falling edge passes at once and a rising edge waits for the delay, which
is built from cells that track the pad's difference (0.55 ns slow,
0.25 ns fast, a ratio of 2.2 against about 2.1 for the cells). The clock
pad passes the falling edge of fe_clkn, so after evening both data edges
match the clock's pad delay at both corners. Each lane's data path then
carries delay cells that match the clock wrapper's inverter and the tree,
and the capture registers of a link are balanced to about 0.1 ns.

The mismatch and spread are budgeted as follows.

=====================================================  ===================
Contribution                                           Budget (ns)
=====================================================  ===================
residual rise and fall difference after evening        0.10
capture register skew within the link                  0.10
lane to lane data path (pad, wire, delay cells)        0.20
reserve                                                0.20
spread within a link                                   0.60
centring of the data delay on the clock path, slow     plus or minus 0.2
tracking of data cells against clock tree, to fast     plus or minus 0.3
half the spread                                        plus or minus 0.3
mismatch                                               plus or minus 0.8
=====================================================  ===================

The lane margin report on the routed top gives each lane's mismatch for
rising and falling data at both corners, and its figures are kept in the
run records.

A timer sees both inputs of the evening AND gate as paths for both
edges, so it would time a rise through the direct input and a fall
through the delayed one. Neither can occur. The delayed input B is the
direct input A passed through the delay cell, and a lane holds each bit
for a full 10 ns link period, far longer than the 0.55 ns delay. On a
rise, A goes high while B is still low, so the output rises only when B
follows. On a fall, A going low takes the output low at once, and B
falling later changes nothing. The functional constraints therefore
declare a false path for a rise through A and a fall through B of each
of the 36 gates. The chip bench drives every lane with both values in
checked data, and a lane whose gate passed the wrong edge would show
only in timing, which the lane margin report measures.

8.3 Output clock and window
---------------------------

out_data, out_valid and out_fclk use the same pad (sg13g2_IOPadOut16mA)
into 10 pF, and each output register sits beside its pad on a balanced
rec_clk branch. A data pin carries the register's clock-to-output
(0.553 ns slow) on top of the pad, which out_fclk lacks. Uncorrected,
late rising data lands 1.095 ns after early out_fclk at the slow corner
with 5% derates, and about 1.21 ns with no credit for the shared clock
buffers, outside the plus or minus 1.0 ns window. out_fclk is therefore
delayed before its pad by cells that match one register's clock-to-output
(about 0.45 ns slow, 0.21 ns fast). The window then follows from the pad
delays at 10 pF, with the late path derated by 1.05 and the early one by
0.95.

==========================  ====================  ====================  ==============
Case                        Data path (ns)        out_fclk path (ns)    Offset (ns)
==========================  ====================  ====================  ==============
slow, late rising data      1.05 x (0.553 +       0.95 x (0.45 +        +0.67, +0.78
                            4.352) = 5.150        4.268) = 4.482        without credit
slow, early falling data    0.95 x (0.553 +       1.05 x (0.45 +        -0.58, -0.70
                            4.048) = 4.371        4.268) = 4.954        without credit
fast, late rising data      1.05 x (0.26 +        0.95 x (0.21 +        +0.30, +0.35
                            1.882) = 2.249        1.841) = 1.948        without credit
fast, early falling data    0.95 x (0.26 +        1.05 x (0.21 +        -0.47, -0.52
                            1.508) = 1.680        1.841) = 2.154        without credit
==========================  ====================  ====================  ==============

The planned window is -0.70 to +0.78 ns at the slow corner and -0.52 to
+0.35 ns at the fast corner, within plus or minus 1.0 ns. The fast
corner's clock-to-output (0.26 ns) and shared-buffer term (0.05 ns) are
planning estimates scaled from the slow corner. The recorder samples on
the falling edge of out_fclk, 5 ns after the rising edge, so at the pins
the data is stable about 4.2 ns before and 4.3 ns after its sampling
edge at slow. The output pin margin report on the routed top gives the
measured window per pin and corner, kept in the run records.

The functional constraints compare each output lane with the out_fclk
edge that leaves with it (a multicycle of 0 for setup and -1 for hold).
This is the true relation, for the following reason. out_data, out_valid
and out_fclk are all launched by the same rising edge of rec_clk: the
lanes by the serializer's output registers, and out_fclk by rec_clk
itself through the delay cells. Nothing else drives out_fclk, so the
rising edge that a lane's change travels with is the one launched in the
same rec_clk cycle, never the one before or after. The default check
against the next out_fclk edge would time a relation that the recorder
never uses. The chip bench samples every lane on the falling edge of
out_fclk and checks each record against the reference model, which
fails if a lane were sampled from a neighbouring cycle.


9 Power grid
============

The partition grid has Metal1 rails on every row, Metal5 straps over the
SRAMs to their Metal4 supply pins, and vertical TopMetal1 stripes that
are also the partition's supply pins. The top grid has horizontal
TopMetal2 stripes over the whole core, joined to the partitions'
TopMetal1 pins, and a core ring fed from the VDD and VSS pads on all four
edges. In the strips, TopMetal1 straps carry the supply from TopMetal2
down to the rails. Wide TopMetal2 lines keep 5 um apart where they run
side by side for more than 50 um, in the stripes and the ring alike.

The grid is given below. The spacing is the gap between the VDD and VSS
lines of a pair, and the pair pitch the distance from one VDD line to the
next.

==================================  =========  =========  ===============
Layer and use                       Width      Spacing    Pair pitch
==================================  =========  =========  ===============
TopMetal2 stripes, top              10 um      20 um      60 um
TopMetal1 straps, top strips        4 um       21 um      50 um
core ring, TopMetal1 and TopMetal2  20 um      5 um
TopMetal1 stripes, partition        2.2 um     35.6 um    75.6 um
Metal5 straps over SRAMs            2.0 um     8.0 um     20 um
Metal1 rails, both levels           0.44 um    3.34 um    7.56 um
==================================  =========  =========  ===============

The static IR drop limit of 3% per rail is shared as 2.0% at the top and
1.0% in a partition, because the drops add. A partition cell sees the
top's drop at its TopMetal1 pins plus the partition's own. The split
follows from the grid. A line that is fed at both ends and loaded evenly
drops i r L^2 / 8 at its middle, where i is its current and r its
resistance per unit length and L the distance between its feeds. The
top's IR check after placement takes 52 mW per partition and 274 mW for
the chip, about 25 mA per mm2 at 1.2 V over either level, and with the
kit's sheet resistances the longest line of each layer drops as follows.

===================================  ===========  ==========  ==========  =========
Line                                 Sheet        Fed every   Band        Drop
                                     (ohm/sq)                 served
===================================  ===========  ==========  ==========  =========
Metal1 rail, partition               0.135        75.6 um     3.78 um     0.02 mV
TopMetal1 stripe, partition          0.021        60 um       75.6 um     0.01 mV
TopMetal2 stripe, top, ring to ring  0.0145       3,206 um    60 um       2.8 mV
===================================  ===========  ==========  ==========  =========

A partition's current crosses at most 38 um of rail and 30 um of stripe
before it reaches the top's TopMetal2, so its own grid drops less than
0.01% of 1.2 V. The top's stripes alone drop 0.24% over 1.6 mm from the
ring to the middle of the core, and the current of the whole core
reaches them through the ring from six VDD and six VSS pads, which the
estimate leaves out and which the IR check shows to be the larger part
(1.62% on VDD for the top grid after placement). The top therefore takes
2.0%, and the partition's 1.0% leaves margin for its via stacks and for
local peaks of current. The measured drops are kept in the run records.

10 Scan
=======

Scan is inserted by script. Flip-flops are swapped after the floorplan,
and the chains are stitched by location after global placement. Every
chain holds one clock domain, so no lockup latch is needed. The chains
are assigned as follows.

=======  ===========  ===================================================  ==================
Chain    Clock        Registers                                            Length, planning
=======  ===========  ===================================================  ==================
0 to 3   core_clk     u_beam0 to u_beam3, one chain each                   about 2,500
4, 5     core_clk     top registers on core_clk, split by location         about 2,250 each
6 to 9   fe_clk0..3   receiver of link 0 to 3, inverted-clock capture      about 320 each
                      registers first
10       rec_clk      output FIFO read side, serializer, output registers  about 150
=======  ===========  ===================================================  ==================

Clock gates are sg13g2_slgcp_1, whose scan enable holds the clock on in shift. No
chain ends on a synchronizer's first stage, because that stage can be
metastable in functional mode and would then drive a scan_out pad. The
longest chain shifts in about 100 us at 25 MHz.


11 Throughput
=============

11.1 Input and output rates
---------------------------

A link carries eight lanes at 100 MHz, one 32-bit word per four beats,
so 25 M words per second, and the four links 100 M words per second. An
idle beat before each marker costs one word time per marker, which is
small at the laser's rate. The link FIFO's read side takes one word in
four core_clk cycles (29.5 M per second), and the beam pipeline one word
per cycle, so every arriving hit is accounted for as a record or a
counted drop.

The output link sends a record in four beats of 16 lanes at 100 MHz, 25 M
records per second. out_valid is held low for one beat after every 1,024
records, so the link carries 1,024 x 100 M / 4,097 = 24.99 M records per
second. The trees issue one record per core_clk cycle, 118 M per second,
and the output FIFO keeps the serializer busy.

The figures below are measured by the testbench's sustained workload and
kept in the run records.

============================  ==========  =====================================
Figure                        Target      Measured by
============================  ==========  =====================================
output_mrecords_per_s         24.9 min.   records per us of rec_clk time at the
                                          output pins
input_mhits_per_s             99.0 min.   hits per us accounted for as records
                                          or counted drops, all links at full
                                          word rate
============================  ==========  =====================================

11.2 Prefetch depth
-------------------

A channel issues an SRAM read when its prefetch buffer, counting reads
in flight, has room at the start of a cycle. A pop in cycle p frees room
that is seen in cycle p+1, the read issued then reaches the buffer in
cycle p+3, and the record can be popped from that cycle. The loop is
three cycles, so three entries let one backlogged channel supply a record
every cycle. Two entries would give two records in three cycles.

11.3 Partition port depth
-------------------------

The top registers the port on arrival, because a partition's record pins
lie up to 1.8 mm from the top's buffer. A pop from the top's port buffer
in cycle p is seen in the top's registered rec_ready in cycle p+1. The
beam registers it on entry and may assert rec_valid in cycle p+3, two
cycles after rec_ready was high. The record is held in the top's input
register in cycle p+4 and reaches the buffer, where it can be popped, in
cycle p+5. The loop is five cycles, so five records must be held to
sustain one record per cycle. The top holds them in the four entries and
the input register, which counts as a fifth slot.

A record stays in the input register for one cycle, unless the four
entries are full and none is popped, and it then stays until one is. No
record can arrive meanwhile, because the top asserts rec_ready only
while the entries and the input register, less this cycle's pop, plus
the credits granted in the last three cycles, are at most four. With
four slots in all the port would give four records in five cycles, and
with the input register left out of the count a record could arrive
while it still holds one.


12 Planning estimates
=====================

The main planning estimates of this document are collected below, each
beside the figure of the built design. The built figures come from the
clean make signoff of commit aba35c7: its sign-off runs ttm_beam and
ttm_top, and make checks on its layout. Clock insertion there counts
from the pad cell's outer pin. The plan's figures are kept as they were
estimated. The node loop and partition tree rows come from make
estimates (scripts/measure_estimates.tcl) on the same 1.0 layout, rebuilt
by a clean build of commit 1c3ccec, whose RTL and layout scripts for
release 1.0 are those of aba35c7. Its output is kept in runs/ttm_top/
estimates_1v0.txt, and that of make eco-estimates on the release 1.1
layout in runs/ttm_top/estimates_1v1.txt.

===============================================  ========================  ===========================================  =========
Figure                                           Planning estimate         Built (aba35c7)                              Section
===============================================  ========================  ===========================================  =========
cells per partition                              about 13,000              14,679 synthesized (sign-off ttm_beam)       2
placed cell area per partition                   about 310,000 um2         319,616 um2 (sign-off ttm_beam)              7.1
partition core                                   about 1,460 x 1,171 um    1,451.04 x 1,186.92 um (sign-off ttm_beam)   7.1
placed utilization of the partition              56%                       56.18% (make checks)                         7.1
top cells                                        about 17,000              26,642 synthesized (sign-off ttm_top)        2
die                                              3,740 x 3,300 um          3,966 x 3,589 um (sign-off ttm_top)          7.2
node loop at the slow corner                     about 4 ns                6.21 to 7.21 ns (make estimates)             5.1
core_clk insertion and skew                      5.15 ns, 0.7 ns           2.50 ns, 0.64 ns at slow (make checks)       8.1
partition tree insertion and skew                2.4 ns, 0.3 ns            0.76 ns, 0.26 ns at slow (make estimates)    8.1
lane capture margin at slow, setup and hold      0.32 ns, 0.72 ns          0.746 ns, 1.217 ns (make checks)             8.2
output window, slow                              -0.70 to +0.78 ns         -0.875 to +0.809 ns (make checks)            8.3
output window, fast                              -0.52 to +0.35 ns         -0.594 to +0.357 ns (make checks)            8.3
longest scan chain                               about 2,500 flip-flops    2,919 flip-flops (make checks)               10
===============================================  ========================  ===========================================  =========


The node loop is the longest register-to-register path between the
two inputs' sources of a node, which meet only in the node's compare,
select and pop, counted from the launch clock pin to the data pin, with
the setup time and the 0.255 ns setup uncertainty added. It is 6.21 to
6.40 ns in the partition's nodes and 6.43 to 7.21 ns in the top's
(7.37 ns at the top's pair 1 on the 1.1 layout, whose corner parasitics
are 12% slower), against the estimate of about 4 ns. The estimate left
out the pop's fan-out: the pop enables the shift of the source's whole
entry, 32 key bits and the payload, and the worst paths end there. The
loop still fits the 8.474 ns period, with 0.90 ns of slack at the least
(0.74 ns on the 1.1 layout).

core_clk's tree is shorter than planned in both segments: 1.49 to
1.58 ns from the pad to the four partition clock pins (plan 2.6 ns,
0.09 ns between pins against 0.15), and 0.50 to 0.76 ns from a
partition pin to its registers and SRAMs (plan 2.4 ns, spread 0.26 ns
against 0.3). The top's own sinks lie 1.86 to 2.50 ns from the pad and
the partitions' sinks 1.98 to 2.34 ns, so the whole tree stays at
2.50 ns and 0.64 ns, as the clock tree check finds.

12.1 Top cells by unit
----------------------

The make target synth-units synthesizes the top twice on the same
sources and beam view, once flat as the flow does and once with every
module kept, and counts the kept run's cells by unit. Its flat run on
the RTL of commit aba35c7 gives 26,682 cells with the 125 pad cells and
the four beam views, the netlist that the clean make signoff of that
commit laid out, which sign-off counts as 26,642. The table gives the
units of the run with modules kept. Each unit holds the modules below
it, so the receivers include lane evening and word assembly, the output
path holds out_fclk's delay cells, and the rest is the glue of ttm_top
itself.

==============================  ========  =========  ===========
Unit                               Cells  Registers   Area (um2)
==============================  ========  =========  ===========
receivers and link FIFOs           5,921      1,456      110,731
shot unit                            649        330       19,168
top merge and port buffers        12,922      2,093      202,432
output FIFO and serializer         4,547      2,179      130,893
SPI registers                      2,020        608       43,364
BIST sequencer                       189         54        3,825
reset control                         95         59        3,266
rest of ttm_top                      352          0        3,210
logic, total                      26,695      6,779      516,889
pads                                 125          0    1,800,000
beam views                             4          0    6,834,256
total, modules kept               26,824      6,779    9,151,144
total, flat                       26,682      6,779    9,149,892
==============================  ========  =========  ===========

Keeping the modules adds 142 cells and no register. Of these, 132 are
buffers and inverters, and the other 10 are gates that the two runs
build differently where logic meets a module border.

The top's logic, 26,553 cells in the flat run, lies 9,553 cells (56%)
above the estimate of 17,000, because its queues are flip-flops with
multiplexed reads: the four port buffers (8,707 cells, 1,604 registers),
the output FIFO of 32 records with the serializer that reads it (4,457
cells, 2,153 registers) and the four link FIFOs (3,866 cells, 1,088
registers) take 17,030 cells between them, the whole estimate. The top
merge's share grew by 232 cells from the RTL at its freeze, when a node
began to work out the stale flag of the key that it takes (section 5.4).

13 Power
========

Release 2.0 lowers the power of both levels at the sign-off workload
and keeps the function of release 1.2 at every pin and interface
register, apart from the partition port change of section 13.6. The
figures of this section come from sign-off's power check on the 1.2
layouts, in the clean make signoff of commit a0cf3d6 (runs
ttm_beam-eco2 and ttm_top-eco2). The run record is runs/power_1v2.rst,
made by scripts/power_units.py from the run's figures and instance
table.

13.1 Release 1.2 breakdown
--------------------------

The workload runs 799 us of the bench at 118 MHz with typical cells and
extracted wires. It is light: in_valid of a partition is high in 2.7%
of its cycles and rec_valid in 1.1%, the front-end frames fill 12.6% of
fe_clk cycles and out_valid is high 20.8% of the time. The registers and
their clock tree therefore take nearly all of the power that the logic
draws, whether a register loads or holds.

==========================  ============  ============
Figure (mW)                 ttm_beam      ttm_top
==========================  ============  ============
power_mw                    18.02         122.93
clock_power_mw              4.10          9.00
sequential_power_mw         13.67         21.31
combinational_power_mw      0.13          0.71
macro_power_mw              0.13          72.10
pad_power_mw                0             19.80
==========================  ============  ============

The top's macro power is that of the four partitions (4 x 18.02 mW) and
its SRAMs. Without the pads the chip draws 103.13 mW, and the top's own
logic 31.03 mW. A register costs about 4.7 uW at 118 MHz (13.67 mW over
2,920 in the partition, 9.77 mW over 2,093 in the top merge) and about
1.3 uW more in the leaf nets of the tree. The output FIFO, whose 32
entries were gated in 1.0, shows what a gate saves: its 2,097 registers
draw 0.34 mW in all. The output pads draw 19.74 mW into the 10 pF loads
(out_fclk alone 12.37 mW) and do not change.

The largest units, by the power of their registers, are listed below.

====================================  ==========  ===========
Unit                                  Registers   Power (mW)
====================================  ==========  ===========
ttm_beam: merge tree (u_tree)         1,049       4.68
ttm_beam: registers (u_regs)          856         4.21
ttm_beam: pipeline stages             578         2.77
ttm_beam: channel FIFOs, four         352         1.61
ttm_top: top merge                    2,093       9.77
ttm_top: link receivers, four         1,456       5.68
ttm_top: shot unit                    330         1.70
ttm_top: registers and register bus   513         2.52
ttm_top: SPI, BIST, reset control     206         1.00
====================================  ==========  ===========

13.2 Clock gates
----------------

Every gate is an instance of the clock-gate wrapper (sg13g2_slgcp_1) in
the RTL, with its test enable (SCE) on scan_en, so that shift clocks
every register. Synthesis infers no gate of its own. A gate's clock
pin costs 15.1 fJ per cycle (7.6 fJ rising and 7.5 fJ falling at the
typical corner), 1.8 uW at 118 MHz, and it loads the tree like one
register. A held register behind a gate saves about 6 uW, so a gate
pays for itself from one register. The minimum width of a gated group
is 4 bits. At that width a gate costs under a tenth of what it saves
while the group holds, and the hold multiplexers that it replaces
(4 x 18.1 um2 of sg13g2_mux2_1) outweigh its 30.8 um2. Narrower groups
keep their multiplexers.

13.3 Expected saving
--------------------

The saving of each step is estimated from the breakdown. For step a,
a synthesis of the 1.2 partition RTL with gates inferred (for this
estimate only) finds 1,637 of its 2,920 registers in 350 groups of 4
bits or more under an enable: 819 in the merge tree, 530 in the
register block, 152 in the channel FIFOs and 136 in the pipeline
stages. At the workload these hold in about 97% of cycles. At the top
the share of the merge tree (78%) is taken for the port buffers and
nodes of the top merge, and the link FIFO entries hold in about 87% of
fe_clk cycles.

======  ==========================================  ==========  ==========
Step    Registers                                   ttm_beam    ttm_top
======  ==========================================  ==========  ==========
a       groups that already hold under an enable    8.8 mW      16 mW
b       pipeline stages that load every cycle but   up to       none
        are read only with a valid word             2.3 mW
c       the top root's bound registers, where the   none        0.2 mW at
        1.2 netlist holds them                                  most
======  ==========================================  ==========  ==========

Step a saves 1,637 x 6.0 uW x 0.97 less 350 x 2.1 uW for the gates
(each gate's clock pin and its load on the tree), about 8.8 mW, in the
partition. At the top it saves about 9.3 mW in the top merge, 4.7 mW in
the link FIFOs and 2 to 3 mW in the registers, the register bus, the
shot unit, SPI and BIST. Step b applies only to registers whose value
is never used while held and that reach no port, and each needs a proof
at its module's ports (section 13.4). The partition is then expected at
about 9 mW (14.4 mW goal) and the chip without its pads at about 51 mW
against 103.13 mW (82.50 mW goal).

13.4 Gates in release 2.0
-------------------------

The 2.0 RTL is that of 1.2 with the patches gated/rtl.patch and
gated/port_bound.patch (section 13.6). The first places 55 gates in each
partition and 93 more in the top, beside the output FIFO's 32 of 1.0.
Every gated register keeps its name, and its gate's enable is its load
condition of 1.2.

=========================  =====  ===========================================================
Unit                       Gates  Registers behind gates
=========================  =====  ===========================================================
partition registers        7      watermark, marker delay, channel delays, gate enables,
                                  range starts and stops, event counters
channel FIFOs              20     write, read and level pointers, epoch counts (5 a channel)
tag, extend, bound         5      marker shot and time, coarse and epoch, bound key
decode                     1      epoch_last (new enable)
merge tree                 22     prefetch entries and released key, node slots
top merge                  22     port buffer entries, node slots
link receivers             44     FIFO entries and pointers, assembled word (11 a link)
shot unit                  3      joined flags, window count, shot number
top registers and bus      17     CTRL, LINK_EN, BEAM_MASK, SHOT_WINDOW, 11 event counters,
                                  request and beam bus registers
SPI and BIST               7      bit count, header, data, read shift, BIST counters
=========================  =====  ===========================================================

A gate on registers with an asynchronous reset is also open while that
reset is low. A reset held low from power-up has no falling edge, so
without it a simulator never loads the reset value into a register whose
clock is stopped. Every reset is released by a synchronizer after a
core_clk edge, so the gate has closed before the first edge that the
register sees out of reset.

The one new enable sits on epoch_last of the decode stage, which loads
only on epoch_tick. It differs from shot[31:6] only in a tick cycle, so
a load in any other cycle writes the value that it already holds. The
other pipeline stages of step b drive their module's outputs while
valid is low, and a trial on the tag stage failed the proof at its
ports, so they stay as in 1.2. The top root's bound registers
(bound_key, 32 bits) were still in the 1.2 netlist: the root put the
bound on its record output while out_write was low, where the output
FIFO never stores it. The merge node's parameter BOUND is 0 at the top
root, which then has no bound registers.

Release 2.0 is proven against the 1.2 RTL with the port change of
section 13.6 by make gated-proofs, in CI.
The partition and each gated module of the top are compared register by
register, a gate standing for the enable of its registers, with scan_en
at 0 and the resets held inactive. ttm_beam, ttm_top and the decode
stage are compared at their ports after a reset, with registers free,
which judges the new enable, the removed registers and the reset of
every gated register. An undecided proof fails. make gated-proofs-bad
inverts the watermark gate's enable and must see the partition proof
fail at that register.

13.5 Outline of release 2.0
---------------------------

The partition's core is derived as in section 7.1, from the 2.0
netlist, so that the placed partition sits at 56%. Gating replaces the
hold multiplexers, and the netlist shrinks by 14,033 um2 from that of
the 1.2 sources.

====================================================  ======================
Item                                                  Area (um2)
====================================================  ======================
2.0 netlist, 55 gates and 2,920 flip-flops            237,962
scan swap                                             42,384
clock tree and repair, 8%                             22,428
placed cells                                          302,774
macros                                                647,910
core at 56%, (302,774 + 647,910) / 0.56               1,697,650
====================================================  ======================

The width stays at two FIFO SRAMs with their halos, 1,451.04 um, and the
height follows from the area in whole row pairs, 1,171.80 um (1,194.48
um in 1.0 to 1.2). The partition's outline is 1,452.96 x 1,179.36 um,
1,713,563 um2 against 1,735,532 um2. The die follows with the strips
and channels of section 7.2 unchanged (centre channel 100 um, row gap
40 um): 3,966 x 3,559 um, 14,114,994 um2 against 14,233,974 um2. The
east and west edges, 2,919 um long between the corners, still hold their
36 pad sites of 80 um each (31 and 28 of them pads), so the die can lose
at most another 39 um of height before a site is lost.

13.6 Partition port in release 2.0
----------------------------------

Release 2.0 changes the partition port. A record at the root of the
partition's merge tree that has been held across two epoch changes is
dropped at once and counted in CNT_DISCARD, without waiting for a credit
(rec_ready). In releases 1.0 to 1.2 it waits for a credit and is dropped
on the pop. Held so through a long credit stall, its key stands as the
port's bound with shot bits [31:8] rebuilt from the present in_shot, so
256 shots after the key was taken the port shows a bound 256 shots ahead
of records that the beam still holds. In 2.0 the root holds no record
beyond two epoch changes, and the bound stays below every record still
held however long the credit is withheld.

The port's rebuilt shot bits were the one place where a held key met
the present shot without ageing. The other held keys of the partition
age or are taken afresh: the beam bound is held at in_shot[7:0] - 64
after two epoch changes, a prefetch buffer's released key serves only
while its epoch tag is below two, its floor is worked out from the
present shot, a node's buffered keys are discarded at two epoch changes,
and a node's bound is held only in the cycles in which an input is
dropped. At the top the port buffers keep the full shot of each key.

This is the one change of function in release 2.0. The proofs of
section 13.4 take the 1.2 sources with this change as their reference.
