.. ----------------------------------------------------------------
.. design_review.rst  Pokhara-TTM review findings and their cover
.. ----------------------------------------------------------------

=========================
Pokhara-TTM design review
=========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and each fault that they could show with a
failing case was fixed in the plan. Rows R1 to R11 are the findings of
that review, rows S1 to S5 the cases of a second review, rows C1 to C6
the findings of a review of the built design, and rows P1 to P4 those
of the review of the release 2.0 plan. The table gives, for each, the
failing case, its severity, the fix, the bench runs, models or layout
runs that cover it, and its status.

=====  ============================================  ========  ============================================  ============================  ======
No.    Failing case                                  Severity  Fix                                           Covering test or run          Status
=====  ============================================  ========  ============================================  ============================  ======
R1     Each beam counts shots itself. A beam reset   high      Shot numbers are chip-wide. The top groups    +test=links, +test=resets,    closed
       alone at shot 1,000 restarts at 0, so its               markers across links and sends each beam its  model merge_messages (shot)
       keys look 24 shots newer and leave late, or             group number on in_shot, missed groups are
       76 shots older and hold the other beams                 counted, and a beam drops hits until its
       until their records go stale. A lost marker             first marker after a reset.
       shifts a beam by one shot for good.
R2     At full rate fe_validN never falls, so a      high      An idle beat precedes every marker. The       +test=links (release on each  closed
       link reset released on beat 2 assembles                 assembler re-aligns at idle beats, waits for  beat, reserved word),
       every later word from halves of two. The                one after a reset or reserved word and        +test=resets
       output link has the same fault under                    counts the loss. out_valid is low for one
       back-pressure.                                          beat every 1,024 records and after reset.
R3     A modular compare has no largest key. A       high      A no-bound flag that loses to every record,   +test=order (flush at shot    closed
       flush that sets bounds to 0xFFFFFFFF makes a            carried through the nodes and on              bytes 76 and 200, masked
       record of shot byte 0x05 look larger, so the            rec_data[32].                                 beam), model merge_messages
       node waits for good. A mask built the same
       way fails alike.
R4     Ready is registered in the top and in the     high      A four-entry buffer per beam at the top,      +test=order, model            closed
       beam, so a freed slot refills three or four             with rec_ready asserted while there is room   merge_messages (port), unit
       cycles later. A two-entry buffer loses the              for every record in flight.                   bench tb_top_merge
       record sent as the top switches beams, or
       gives 1/2 to 2/3 record per cycle.
R5     In a 200-shot output stall, records in node   medium    Each compare input checks its key against     +test=stall (200 and 300      closed
       buffers keep shot byte 0x10 while new heads             the chip's shot number. A key more than 64    shots), model merge_messages
       carry 0xD0. The difference reads +64, so old            shots behind is stale, wins against fresh
       records leave after new ones and block their            keys and is counted.
       node.
R6     A calibration bin or channel delay lowered    medium    Calibration and delays are written only       +test=calib                   closed
       over SPI in traffic gives a later word a key            while the beam is disabled and drained,
       below a record already released.                        otherwise refused with STATUS[2]. Gates and
                                                               watermarks may change at any time.
R7     A prefetch read reaches a two-entry buffer    medium    Three prefetch entries. A channel with a      +test=order (backlog), model  closed
       two cycles after issue, so a backlogged                 read in flight shows its last released key    node_loop, unit bench
       channel gives 2/3 record per cycle, and in              as a bound.                                   tb_beam_tree
       the gaps it shows the beam bound while a
       smaller word is in flight.
R8     The input pad passes a rising edge 0.55 ns    high      Each lane holds back its rising edge after    check-pin-margins on the      closed
       sooner than a falling one at slow, so two               the pad by a gate and matched delay, the      routed top, both corners
       lanes switching opposite ways differ by                 capture registers of a link are balanced to
       about 1.1 ns with capture skew, against 0.6             about 0.1 ns, and the report gives each edge
       ns.                                                     per lane and corner.
R9     At slow, rising data at 10 pF lands 1.1 to    high      out_fclk is delayed before its pad by cells   check-pin-margins, sign-off   closed
       1.2 ns after out_fclk, outside the plus or              matching a register's clock-to-output, and    output budgets
       minus 1.0 ns window.                                    each output register sits at its pad on a
                                                               balanced rec_clk branch.
R10    A 3.3 mm die has 36 east sites, 18 in the     medium    The output group is centred on the east       top floorplan pad ring        closed
       northern half, against 19 output signals                edge, with one IOVDD and IOVSS pair per four  (flow/ttm_top/floorplan.tcl)
       with supplies, and a supply pair beside each            outputs.
       output would need 57.
R11    A core sized for 56% on the first netlist     low       The core is set as an area derived for 56%    CI floorplan check,           closed
       lands at 61 to 62% after the scan swap, the             after scan, trees and repair, and derived     check-utilization
       trees and repair.                                       again when GATES or the cell count moves.
S1     A record held in a full FIFO through a stall  high      Epochs of 64 shots. FIFO write-pointer        +test=stall (records held     closed
       from shot 1,000 to 1,300 keeps shot byte 232            snapshots tag words with their age in         256 shots and more)
       while in_shot[7:0] is 20. It reads as 44                epochs, and a record of tag 2 is discarded
       behind and leaves as shot 1,256, out of                 (CNT_DISCARD). The top discards records 120
       order. Two stale keys 70 and 250 shots                  or more behind (TOP_DISCARD) and holds
       behind also differ by more than the compare             bounds at 120, and a beam bound through two
       resolves.                                               epoch changes is held at 64 behind.
S2     A link reset that covers its marker leaves    high      The top sends a resynchronisation word after  +test=links (lost marker)     closed
       the beam in the previous shot with the old              a link reset, a framing loss or a missed
       marker time, so later hits leave with the               group. The beam drops and counts hits
       wrong shot and a TOF one fire period too                (CNT_NO_MARKER) until its next marker, with
       long, and its stale bound holds the other               its bound at {in_shot[7:0], 0, 0}.
       beams back until their FIFOs fill.
S3     Words are ordered by raw code, not            high      The bound is the last TOF less the largest    +test=calib (non-monotonic    closed
       calibrated time. With different tables, a               channel delay rounded up, less one Tc (128    recalibration), +test=order
       later word of another channel can land up to            units), clamped at zero, with in_gate 0. A
       one Tc before the word that set the bound,              record wins a tie against a bound.
       after a record of another beam that lies
       between them has left.
S4     The output-path soft reset, asserted          medium    The assertion is synchronized to rec_clk.     unit bench tb_out_path        closed
       asynchronously in a record's last beat,                 out_valid goes low on an edge first, then     (output reset at every
       clears the lanes and out_valid at slightly              the serializer and the FIFO read side clear.  beat), +test=resets
       different times, so the recorder can take a             The write side refuses writes, and request
       beat with out_valid high and some lanes                 and release are handshaken between core_clk
       already cleared.                                        and rec_clk.
S5     Nothing stops words entering a beam whose     medium    A disabled beam drops and counts new words    +test=calib (disabled beam    closed
       enable bit is clear, so it never drains and             at its input (CNT_DISABLED). Queued records   drains, then takes
       every calibration write is refused, or its              merge normally, empty channels show no-bound  calibration)
       new records merge without a bound, out of               once the pipeline is empty, STATUS.drained
       order.                                                  then rises, and re-enabling waits for a
                                                               marker.
C1     A beam whose link stops while its bit stays   high      A node takes the stale flag of a key that it  +test=dead_link (fails on     closed
       in BEAM_MASK holds the other beams' records             buffers or holds as its bound from the key's  the RTL before the fix, 29
       until they turn stale. A buffered record's              shot byte and the present shot, so that       records out of order;
       stale flag rises one cycle after the shot               every flag compared lags the shot by one      passes after it), model
       change and a node bound's two, so in that               cycle (rtl/merge/ttm_merge_node.sv, after     node_loop
       cycle a record of shot s-64 leaves the top              the RTL freeze). The interface
       root ahead of a smaller one of another beam.            specification, section 4, gives the order
                                                               while a beam falls silent in the mask.
C2     The fill-space script repeats the kit's       medium    The script, its target, its fault case and    sign-off drc on the final     closed
       MnFil.b rule, which sign-off's drc decides.             its rows are removed.                         GDS (make signoff)
C3     The partition's abstract has no antenna       medium    The flow places diodes at the partition       make antenna-strict on the    closed
       values, so nets across its edge can break               pins. The stricter antenna deck runs on the   final chip GDS of aba35c7,
       the rule in the chip GDS while the router's             final chip GDS (make antenna-strict): no      0 markers (run record
       check and sign-off's antenna check pass.                marker, so no net needed a fix.               "Antennas across the
                                                                                                             partition edge")
C4     The README's target table mixes the figures   medium    Every figure of the README, the checks'       make signoff from a clean     closed
       of three layouts, and the checks' README                README and the run table comes from one       build, runs/signoff.csv
       gives figures of misses since fixed.                    clean make signoff and names its commit.      recorded from it
C5     make signoff stops at the first failing       low       Every level's sign-off and every own check    make signoff                  closed
       level, so one run does not show every miss.             runs, and the target fails at the end.
C6     The specification gives the plan's die and    low       Built figures stand beside the plan's, and    make synth-units              closed
       cell counts only, and does not show where               the top's synthesized cells are counted by
       the top lies above its estimate.                        unit (specification, section 12.1).
E1     BIST started on disabled but undrained        high      While func_allow is low, the channel FIFOs'   +test=bist_queued (fails on   closed
       beams. The output link is behind, every                 pointers, level and epoch counts, the         the 1.0 RTL), sign-off of
       channel FIFO holds words, and BIST starts               prefetch entry counts and the node buffer     ttm_beam-eco and
       within 30 us of CTRL.enable being cleared.              counts are held at 0, so the queued words     ttm_top-eco
       The FIFO's level and read stages keep                   are discarded without a count and every FIFO
       moving, and after bist_en falls the level               is empty when bist_en falls (ECO of 206
       left is read out of the BIST patterns as                gates in the partition).
       records, stale records or counted drops.
E2     After an output-path reset out_data keeps     low       The out_data registers take 0 while the       +test=resets (out_data is 0   closed
       the last beat, while the interface says it              serializer's halted register is set (ECO of   after each output-path
       goes to 0. The bench checked out_data for               16 gates at the chip).                        reset; fails on the 1.0 RTL)
       unknown values only.
E3     The sign-off bench of release 1.0 ran ten     medium    The ECO configurations' design files are      CI and make signoff on the    closed
       runs: design.json was not written again                 written from the patched copy's run list,     ECO configurations
       after +test=dead_link joined the run list,              which holds +test=dead_link and
       so the run that covers C1 never ran in                  +test=bist_queued.
       sign-off or CI, while the documents said
       that all eleven had.
H1     The hand-off's slow and fast SPEF files are   medium    The slow SPEF carries maximum and the fast    make eco-handoff (distinct    closed
       one nominal extraction, and the partition's             SPEF minimum RC, as sign-off times them (the  files per corner in the
       Liberty of every corner and the flat timing             nominal rules' capacitance times 1.12 and     manifest), make eco-checks
       check read nominal parasitics too, so                   0.88). The partition's Liberty of each        (flat timing at both
       integrators time setup and hold more                    corner and the flat timing check read the     corners)
       optimistically than sign-off.                           matching file.
T1     Chip control mutants survive at exactly the   medium    Each survivor gets a better test in the ECO   sign-off mutants of           closed
       70% bar (14 of 20), among them the top                  bench, or a reason shown in the bench's       ttm_top-eco and
       root's bound_key update condition, a top                README, section 4.                            ttm_beam-eco
       port buffer's room_popped, the prefetch's
       stale age test and the serializer's
       reset_ack.
E4     An SPI frame begun before the core left       medium    The cs_n synchronizer resets to 0 and the     +test=resets (both cases;     closed
       reset is decoded. spi_cs_n held low across              bit counter to 56, where a frame's bits are   fails on 1.1), sign-off of
       an rst_n pulse, then a 56-bit write to CTRL:            ignored, so counting starts only once         ttm_top-eco2
       the write takes effect. rst_n pulsed in                 spi_cs_n has been seen high after reset
       mid-frame: the rest of the frame is counted             (ECO of 8 inverters at the chip, no new
       from bit 0, so a misaligned read can clear a            register).
       read-to-clear status bit and drive read data
       inside the host's frame.
E5     MISSED_GROUP[n] does not count while link n   low       The missed-group count is taken from the      +test=links (fails on 1.1),   closed
       is in soft reset with LINK_EN[n] at 1,                  close, LINK_EN and the joined flags; the      sign-off of ttm_top-eco2
       because the count was built from the link's             resync stays on the link's active state
       active state, which leaves out a link in                (ECO of 4 gate copies at the chip).
       reset.
E6     Words discarded at BIST entry are counted.    low       No discard is counted while the clear of      +test=bist_queued (fails on   closed
       Head words that pass two epoch changes with             the BIST collar is asserted: discard_count    1.1), sign-off of
       rec_clk stopped are discarded one a cycle,              takes the carry of earlier cycles and the     ttm_beam-eco2
       and reads that return during the clear with             carry goes to 0 (ECO of 7 cells in the
       tag 2 raise CNT_DISCARD (by three a channel             partition).
       in the bist_queued run).
E7     spi_miso stays driven for two to three        low       The interface's pin table and section 1.4     every run (spi_miso checked   closed
       core_clk cycles after spi_cs_n rises inside             give the release: low from the third          at that edge after every
       the data bits of a read, where the pin table            core_clk edge after spi_cs_n rises. No        frame)
       said low while spi_cs_n is high.                        silicon change.
T2     The tree's rate of one record per cycle is    medium    Assertions on the top merge measure the rate  +test=resets (burst after an  closed
       checked nowhere in the chip's bench. A top              at the partition ports and the top root in a  output-path reset; fails on
       port buffer's room_popped stuck at 0 halves             burst with room in the output FIFO and a      the mutant), sign-off
       that port's rate and survives the mutant                backlog at every port, and fail below one     mutants of ttm_top-eco2
       check.                                                  record per cycle.
P1     The chip's power goal ignores the output      high      The chip's goal is on power_mw less           sign-off ttm_top-gated        closed
       pads, which 2.0 cannot change. With every               pad_power_mw, at most 80% of 1.2's figure     (goals), 1.2 breakdown in
       partition at 14.4 mW, 98.3 mW for the chip              from the same check (82.50 mW of 103.13),     runs/power_1v2.rst
       leaves the top 40.7 mW, a cut of 10.15 mW               with power_mw itself below 122.93 mW; the
       that would be 75% of its own logic.                     partition keeps 14.4 mW.
P2     The plan inferred clock gates on a cell that  medium    Gates are instances of the clock-gate         synthesis netlists (55 gates  closed
       the kit marks dont_use, outside any                     wrapper in the RTL (gated/rtl.patch), SCE on  in the partition, 125 in the
       wrapper, so synthesis that honours the kit              scan_en, and synthesis infers none.           top, all instantiated),
       maps none and the saving is nil.                                                                      sign-off rtl and equiv of
                                                                                                             both 2.0 levels
P3     Function against 1.2 was judged by the bench  medium    Gates only on registers that hold under an    make gated-proofs (in CI),    closed
       alone. An enable on valid at the beam root              enable in 1.2, proved register by register    make gated-proofs-bad, the
       buffer freezes the bound on rec_data while              against the 1.2 RTL; the one new enable and   locked bench (dead_link run)
       rec_valid is low, and a quiet beam then                 the removed bound registers proved at the     in sign-off of both 2.0
       stalls the top root.                                    ports; no new enable on a port register or    levels
                                                               on the bound.
P4     Two rows of the saving table save nothing at  low       The serializer and output registers stay as   runs/power_2v0.rst,           closed
       the workload: the serializer loads in every             in 1.2; the bound registers were removed      saving by step against the
       rec_clk cycle, and the bound registers only             only after the 1.2 netlist was seen to hold   estimate of the
       matter if the 1.2 netlist still holds them.             them (32 at the top root).                    specification, section 13.3
=====  ============================================  ========  ============================================  ============================  ======

Rows P1 to P4 are the findings of the review of the release 2.0 plan.
P2 and P3 closed with the 2.0 RTL (gated/rtl.patch). Its synthesized
partition holds 55 clock gates and its top 125, all instantiated in the
RTL. Sign-off's rtl and equiv checks passed at ttm_beam-gated and in the
full run of the third 2.0 chip layout, and so did the locked bench's
twelve runs, dead_link among them. make gated-proofs passes in CI, and
make gated-proofs-bad shows it failing on an inverted gate enable. The
full sign-off run of the third 2.0 chip layout met P1's goals (67.14 mW,
47.06 mW without the pads) and gave the saving by step that P4 asks for
(runs/power_2v0.rst), but failed its clocks check. P1 and P4 closed with
the clean make signoff of commit fe18f3b, whose seventh 2.0 layout
passed sign-off at both levels (ttm_beam-gated, 29 checks, and
ttm_top-gated, 30 checks, goals among them): the partition draws
8.05 mW (goal 14.4 mW), the chip 67.79 mW (goal below 122.93 mW) and
47.90 mW without its pads (goal 82.50 mW), and the serializer and output
FIFO draw what they drew in 1.2 (0.37 and 0.34 mW).

Rows E4 to E7 and T2 closed with the clean make signoff of release 1.2
(commit a0cf3d6), whose 1.2 levels passed sign-off with the bench's
twelve runs, and with make eco2-bench-release, in which the resets,
links and bist_queued runs fail on release 1.1 and pass on 1.2
(runs/ttm_top/eco2_bench.rst). E7 changes the interface alone, and its
check was seen to fail once when moved one core_clk edge earlier. T2's
assertions were seen to fail on a top port buffer's room_popped stuck at
0, applied by hand; sign-off's mutant check reads the RTL without its
assertions, so that mutant still survives there, and the chip's
survivors of the 1.2 configuration are those of 1.1, with the reasons in
the bench's README, section 4.2. The partition's draw moved with the
1.2 RTL, and a new part of the epochs run catches one of its survivors
(26 of 30); the bench's README, section 4.3, gives the reason for each
of the other four.

Rows E1 to E3, H1 and T1 closed with the clean make signoff of release
1.1 (commit 1c3ccec), whose ECO levels passed sign-off with the ECO
bench's twelve runs, and with make eco-bench-release, in which
+test=bist_queued and the resets run fail on the 1.0 RTL and pass on the
patched RTL. T1 is closed by reasons rather than tests: the chip's
mutant check still catches 14 of 20 control mutants, and each of the six
survivors is shown equivalent or unobservable at the pins in the bench's
README, section 4.2.

The bench runs also include +test=workload, which measures the output
and input rates of the Pokhara-TTM specification, section 11.1. A row is
closed when its covering runs pass. The bench runs passed in sign-off's
bench check at commit 755bb8d (run top_bench5), and ten of them again in
both sign-off runs of the clean make signoff of commit aba35c7, whose
design files lacked +test=dead_link (row E3). That run passed in the
simulator on the same RTL outside sign-off. The models passed in make
model after the node's flag registers were modelled. R8 and R9 closed when the
pin margin report (make check-pin-margins) passed on the routed top of
commit 999d602 at both corners: every lane within 0.25 ns of its clock
at slow (limit 0.8 ns), each link's spread within 0.19 ns (limit
0.6 ns), and every output pin inside the window by at least 0.108 ns.
