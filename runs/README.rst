.. ----------------------------------------------------------------
.. README.rst  Run table of both levels
.. ----------------------------------------------------------------

==========
Run table
==========

Each row is a layout or sign-off run that decided something. Slack is at
the slow corner with 5% derates and the specification's uncertainty,
hold at the worse of slow and fast. Flow figures are the layout tool's
own (estimated wires before routing, extracted after); sign-off figures
are from the signoff command. Records of single runs are in
runs/ttm_beam/ and runs/ttm_top/, and runs/signoff.csv holds the
recorded figures of the closing make signoff of both levels.

=========================  ========  ===========  ==========  ========  =========  ========  ==========  ============================
Run                        Commit    Stage        WNS (ns)    TNS (ns)  Hold (ns)  Overflow  DRC         Area (um2, cells)
=========================  ========  ===========  ==========  ========  =========  ========  ==========  ============================
beam, GATES=4, growth 17%  b809cd3   route        +1.00       0         +0.048     0         0 router    core 1,854,420
beam, GATES=4, growth 8%   b809cd3   place        +0.66       0         --         0         --          352,850 placed
beam, GATES=2, sign-off    39ad682   sign-off     +1.02       0         -0.001     0         0 (deck)    320,680, core 965,350
beam, hold margin 0.15     4980c30   sign-off     +1.07       0         +0.074     0         --          --
beam, sign-off             407c3da   sign-off     +1.075      0         +0.038     0         0 (deck)    322,032, core 965,348
top, first placement       b89d875   place        -3.12       -51.2     +0.228     0         --          524,254 placed
top, registered ports      6c03090   place        -1.30       --        --         0         --          --
top, routed (flow)         407c3da   route        -0.153      -0.294    +0.041     0         0 router    34,650 cells
top, flat timing           407c3da   route        -0.431      -1.046    +0.041     0         --          --
top, first whole sign-off  e360e36   sign-off     -0.120      -0.207    --         0         stopped     --
beam, decaps, chain end    aa8239c   sign-off     +0.307      0         +0.086     0         0 (deck)    317,772, core 1,722,270
top, lanes kept, decaps    999d602   route, flat  +0.058      0         +0.079     0         0 router    --
top, second whole run      c4d202a   sign-off     +0.071      0         +0.059     0         fill only   704,105, core 9,051,070
top, slew margin, fill     9017df1   sign-off     +0.033      0         +0.075     0         --          timing group only
top, third whole run       9017df1   sign-off     +0.033      0         +0.075     0         clean       838,430, core 9,051,070
beam, clean make signoff   f477b68   sign-off     +0.445      0         +0.077     0         clean       319,616, core 1,722,270
top, clean make signoff    f477b68   sign-off     --          0         --         0         stopped     clock slew 174.9 ps, 1 pin
top, leaf buffers          aba35c7   sign-off     +0.030      0         +0.064     0         --          timing group only
beam, closing signoff      aba35c7   sign-off     +0.445      0         +0.077     0         clean       319,616, core 1,722,268
top, closing signoff       aba35c7   sign-off     +0.030      0         +0.064     0         clean       832,786, core 9,051,073
beam, release run          aba35c7   release      +0.445      0         +0.077     0         clean       record 16 of 16
top, release run           aba35c7   release      +0.030      0         +0.064     0         clean       record 18 of 18
beam ECO, first sign-off   743df7d   sign-off     +0.446      0         +0.077     0         clean       243 cells added, 0 moved
top ECO, timing and decks  743df7d   sign-off     +0.030      0         +0.064     0         clean       18 cells added, 0 moved
beam-eco, make signoff     0c486f7   sign-off     +0.446      0         +0.077     0         clean       321,830, core 1,722,268
top-eco, make signoff      0c486f7   sign-off     +0.030      0         +0.064     0         clean       832,949, core 9,051,073
beam-eco, make signoff     1c3ccec   sign-off     +0.446      0         +0.077     0         clean       321,830, core 1,722,268
top-eco, make signoff      1c3ccec   sign-off     +0.030      0         +0.064     0         clean       832,949, core 9,051,073
beam-eco, release run      0c486f7   release      +0.446      0         +0.077     0         clean       record 16 of 16
top-eco, release run       0c486f7   release      +0.030      0         +0.064     0         stopped     26 checks passed, then stopped
top-eco, release run       1c3ccec   release      +0.030      0         +0.064     0         clean       record 18 of 18
beam-eco2, first run       86c4536   sign-off     +0.446      0         +0.077     0         clean       7 cells added, 0 moved
top-eco2, first run        86c4536   sign-off     +0.030      0         +0.064     0         stale GDS   12 cells added, 0 moved
top-eco2, whole run        a15f54f   sign-off     +0.030      0         +0.064     0         clean       30 passed, levels and record
                                                                                                         open
beam-eco2, make signoff    a15f54f   sign-off     +0.446      0         +0.077     0         clean       mutants 25 of 30, stopped
beam-eco2, make signoff    a0cf3d6   sign-off     +0.446      0         +0.077     0         clean       321,916, core 1,722,268
top-eco2, make signoff     a0cf3d6   sign-off     +0.030      0         +0.064     0         clean       833,062, core 9,051,073
beam-eco2, release run     a0cf3d6   release      +0.446      0         +0.077     0         clean       record 16 of 16
top-eco2, release run      a0cf3d6   release      +0.030      0         +0.064     0         clean       record 18 of 18
beam-gated, sign-off        b95b0ac   sign-off     +0.425      0         +0.074     0         clean       goals: die 26 um2 over
beam-gated, --record        12fa00e   sign-off     +0.424      0         +0.075     0         clean       310,052, core 1,700,329, PASS
top-gated, full run         12fa00e   sign-off     +0.054      0         +0.015     0         clean       clocks: 10 pins 174 ps
top-gated, slack, clocks    84e8802   sign-off     +0.055      0         -0.024     --        --          hold miss, scan path
top-gated, slack, clocks    79d0757   sign-off     +0.042      0         +0.054     --        --          234 hold cells
top-gated, slack            a01cd3e   sign-off     -0.464      -0.668    +0.072     --        --          scan_in to partition
top-gated, slack, clocks    fe18f3b   sign-off     +0.055      0         +0.072     --        --          chain start at scan_in
beam-gated, make signoff    fe18f3b   sign-off     +0.452      0         +0.085     0         clean       310,999, core 1,700,329, PASS
top-gated, make signoff     fe18f3b   sign-off     +0.055      0         +0.072     0         clean       792,359, core 8,954,140, PASS
beam-gated, release run     fe18f3b   release      +0.452      0         +0.085     0         clean       record 16 of 16 (12fa00e rows)
top-gated, release run      fe18f3b   release      +0.055      0         +0.072     0         clean       no rows in that clone
top-gated, release run      fe18f3b   release      +0.055      0         +0.072     0         clean       record 19 of 19
beam-gated, release run     fe18f3b   release      +0.452      0         +0.085     0         clean       record 16 of 16
=========================  ========  ===========  ==========  ========  =========  ========  ==========  ============================

Release 1.1 is a functional ECO on the routed 1.0 databases (records
runs/ttm_beam/eco_1v1.rst and runs/ttm_top/eco_1v1.rst, bench record
runs/ttm_top/bist_queued.rst). The first sign-off runs of the ECO
layouts (743df7d) passed every check that they ran at both levels. The
clean make signoff of 0c486f7 passed both ECO levels' sign-off and every
own check, but its stricter antenna step stopped before the deck ran,
since two make processes that it started at once rewrote the same
content stamp. make signoff now calls those checks without the layout
targets (1c3ccec), and the clean make signoff of that commit is the
closing run of release 1.1. The release runs ran on the clean build of
0c486f7, whose layout the later commits do not change. The partition's
passed. The chip's first ran beside the make signoff of 1c3ccec and was
stopped after 26 passed checks, when the two top-level runs together
left under 1.5 GB of memory, to keep the make signoff alive. Run alone
on the clean build of 1c3ccec (56 minutes at 12 threads, 16 GB at its
peak), it passed 32 checks, lvs, drc and mutants among them, record 18
of 18 (runs/ttm_top/release_excerpt_1v1.txt).

Release 1.2 is a second functional ECO on the routed 1.1 databases
(records runs/ttm_beam/eco_1v2.rst and runs/ttm_top/eco_1v2.rst, bench
record runs/ttm_top/eco2_bench.rst). The first runs of the 1.2 layouts
(86c4536) passed every check that they ran at the partition. At the
chip LVS failed, because the GDS had been merged from an earlier ECO
database by a make process that was still running when the ECO stage
was run again; with the GDS rebuilt, the whole run of the working build
(a15f54f) passed 30 checks, and only levels and record, which need the
partition's whole run and the recorded rows, were left. The first clean
make signoff (a15f54f) failed at the partition's mutant check, 25 of 30
against 26, since the 1.2 RTL had moved its draw; it was stopped, and
the epochs run gained a check that catches one survivor (a0cf3d6).
The second clean make signoff (a0cf3d6, 162 minutes) passed both 1.2
levels (30 and 31 checks) and every own check on the 1.2 layout, and is
the closing run of release 1.2. The partition's release run passed on
that build (31 checks, record 16 of 16). A second clean build of the same
commit, to GDS alone (38 minutes), reproduced every sum of the 1.2
hand-off manifest.
The chip's release run was first started on the same build after the
make signoff; it had passed every check that had ended when it was
stopped unfinished, with lvs, drc, levels, goals and record still
running. Run again alone on that build (72 minutes at 14 threads), it
passed 32 checks, lvs and drc among them, record 18 of 18
(runs/ttm_top/release_excerpt_1v2.txt).

The beam's first sign-off run (39ad682) failed only on a hold miss of
1 ps into a FIFO SRAM data pin at the fast corner, on rst_n timed as an
asynchronous input, and on the bench, which could not build without the
pad cells' views. The hold margin went from 0.10 to 0.15 ns and the reset
became a synchronous input of the partition (4980c30); the next run
passed slack, crossings and structure. The last whole run (407c3da)
passed every check but mutants (25 of 30 caught against 26).

The top's first placement missed core_clk by 3.1 ns on the register read
mux, the beam record ports, the beams' register answers and the link
words into the shot unit, each crossing the die without a register. With
a register stage on each (6c03090) those paths gained 1.6 to 1.9 ns. The
routed top still misses by 0.15 ns in the flow and 0.43 ns in the flat
timing check, which reads each partition through its routed netlist and
parasitics.

The first whole top run (ttm_top_full1, on the layout of commit
e360e36) found a seal ring drawn with its length and width swapped,
which crossed the east pads and shorted VDD, VSS and IOVDD (LVS) and
caused most of its DRC markers; every port with two pins (pad and bond
pad), on which the router's checker stopped (DRT-0302); 5,013 crossings
with no entry; link scan budgets 0.02 to 0.06 ns off the mean clock;
a bond pad without Liberty or model; and a setup miss of 0.12 ns on a
top merge path. Its density deck failed TopMetal1 (TM1.c) and, on the
inflated outline, Activ and GatPoly. The run was stopped in its extra
DRC rules after 100 minutes, since the seal ring had spoiled them. Each
cause was fixed in commits cc3cdc6 to c4d202a.

The partition's second whole run (ttm_beam_full4) passed all 28 checks,
mutants included, with decaps in its rows and halos (Activ 40.34%) and
its chain ending on a reset register. At the top, repair had removed the
36 lane evening cells; kept and matched (999d602), every lane lies
within 0.25 ns of its clock at slow, and flat timing passes in both
modes at both corners (core_clk +0.104 ns, out_fclk +0.058 ns at slow,
hold +0.079 ns at fast). The records in runs/ttm_top give the
details. runs/ttm_beam/signoff_excerpt.txt holds the verdict lines of
the partition's run, the log with its notes left out.

The top's second whole run (ttm_top_full2, layout of c4d202a) passed 28
checks, LVS and the front-end, well and density decks among them, and
failed electrical (three slew pins on one long reset-control net, which
the flow's estimate read within the limit) and drc (fill squares 0.40 um
apart, record "Metal fill spacing and TopMetal1"). runs/ttm_top/
signoff_excerpt.txt holds its verdict lines and failures. A 20% slew and
load margin in design repair (fdace22) and fill 0.45 um apart (9017df1)
fix both; on that layout the timing group passes (top_final_timing) and
so do the own checks.

The third whole run (ttm_top_full3, layout of 9017df1) passed every
physical check, drc among them after 87 minutes, and LVS, slack, clocks,
electrical, crossings, equivalence, IR drop, power, bench, gatesim,
coverage and mutants. It failed levels, since the merge node's RTL
changed during the run, and record, whose figures had moved more than 2%
from those of c4d202a with the decaps (cell area 838,430 against
704,105 um2). The stricter antenna deck found no marker on its GDS (run
antenna_present, 62 minutes).

The merge node then changed for design review row C1 (records
"Merge order with a dead link kept in mask" and "Scan pads of chains 1
and 2 moved"). The first clean make signoff (f477b68) signed the
partition off and failed the chip's clocks check on one register clock
pin (record "Clock slew at a register far from leaf"); it was stopped
before its drc ended. The fix (aba35c7) leads to the closing run.

The closing run is one make signoff from a clean build of aba35c7 (127
minutes on 8 threads). Both levels ended in SIGNOFF PASS, ttm_beam with
29 checks and ttm_top with 30, its drc after 89 minutes, and every own
check passed on its layout. runs/signoff.csv holds its figures, and the
signoff_excerpt.txt files of both levels its verdict lines. The stricter
antenna deck found no marker on its GDS (record "Antennas across the
partition edge").

Release 1.0 rests on that layout. The release runs of both levels
(signoff run --release, which compares every main figure with
runs/signoff.csv) passed, ttm_beam with 30 checks and ttm_top with 31,
its drc after 66 minutes. Their verdict lines are in the
release_excerpt.txt files of both levels, and runs/handoff_manifest.txt
lists the hand-off views built from the same layout.

Release 2.0 is a new layout of both levels from the gated RTL, built by
the flow of 1.0 with its own settings (record runs/ttm_top/release_2v0.rst,
power record runs/power_2v0.rst). Its first five layouts each led to one
change of the flow or of a goal: a packed array for the RTL reader, a
die goal rounded up, a later reset arrival in the partition's repair, a
lower slew aim for the chip's tree and a hold stage after routing. The
partition's sign-off run on the third layout (12fa00e, --record) passed
29 checks. The chip's full run on that layout passed 29 checks, drc and
goals among them, and failed its clocks check alone, and the fifth
layout (79d0757) passed the chip's slack and clocks checks and
every own check that does not read the GDS. The sixth layout took the
partition port change and missed setup on the chip's scan_in paths into
the partitions, whose chains began 1.3 mm from the pin. The seventh
starts each chain next to scan_in, and its clean make signoff (fe18f3b,
--record) is the closing run of 2.0: SIGNOFF PASS at both levels, with
every own check and the stricter antenna deck passing.
