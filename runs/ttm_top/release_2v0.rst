.. ----------------------------------------------------------------
.. release_2v0.rst  Release 2.0 layouts, first runs
.. ----------------------------------------------------------------

=============================
Release 2.0, first layouts
=============================

Release 2.0 was laid out five times by the flow of 1.0 with the 2.0
settings, each build in a folder of its own under build/. Each layout
took about ten minutes for both levels to the final DEF, and the chip's
seal ring and fill about forty more. The partition came out the same in
every build from the third on (the same GDS, SHA-256 equal), since the
later changes touch its timing views and the chip alone.

1 Runs
======

The runs below decided the flow changes of 2.0. Slack is sign-off's,
or the flow's final extraction where marked.

======  ========  ==============================================  ==========================================
Layout  Commit    Run                                             Result and change
======  ========  ==============================================  ==========================================
first   64dabd4   partition sign-off                              rtl check: the RTL reader refused a memory
                                                                  written on several gated clocks; arrays
                                                                  with a gate per entry are packed (b95b0ac)
second  b95b0ac   partition sign-off                              28 checks passed; goals failed on a die
                                                                  goal mis-rounded by 26 um2 (396e3ce)
second  b95b0ac   chip flow, final extraction                     out_fclk setup -0.002 ns at slow; the
                                                                  delay cell may join any net of the output
                                                                  branch (cc1a36b), then +0.051 ns
second  b95b0ac   own flat timing check                           rst_n pad to a partition's reset pin
                                                                  -0.026 ns against the 8.0 ns bound; the
                                                                  partition's repair times rst_n at 4.7 ns
                                                                  (12fa00e), then +0.643 ns
third   12fa00e   ttm_beam-gated, --record                        SIGNOFF PASS, 29 checks
third   12fa00e   ttm_top-gated, full run (29 checks passed,      clocks failed: 10 clock pins at 174 ps
                  drc, goals and power among them)                typical behind one buf_1 leaf (limit
                                                                  150); tree aim 0.16 ns (84e8802)
fourth  84e8802   ttm_top-gated, slack and clocks                 clocks 40 of 40; hold -0.024 ns at fast
                                                                  on a scan path behind a gate, where the
                                                                  flow had +0.066 ns
fifth   79d0757   ttm_top-gated, slack and clocks (stopped in     hold stage on the routed chip, 234 delay
                  its routing check)                              cells: hold +0.054 ns, setup +0.042 ns
======  ========  ==============================================  ==========================================

The hold stage's own timer, with the routed chip extracted at sign-off's
minimum RC, read the failing scan path of the fifth layout at +0.093 ns
where sign-off read -0.014 ns. The capture clock reached the register
0.17 ns later in sign-off's timing, most of it at one buffer of the
core tree. The cause of that difference was not found, and the stage's
margin of 0.12 ns covers it on this layout only.

2 Timing of the fifth layout
============================

The project's own checks ran on the fifth layout (make gated-checks):
flat timing, clock tree, pin margins, utilization, IR split, scan shift
and x after reset passed at both corners, and the TopMetal2 spacing
check passed on its GDS. The stricter antenna deck had not run on a
2.0 GDS when this record was written. The table compares them with the clean make signoff of release 1.2
(commit a0cf3d6).

==================================  ================  ======================  ======================
Figure                              Limit             1.2                     2.0, fifth layout
==================================  ================  ======================  ======================
chip setup, slow (sign-off)         0 ns              +0.030 ns (out_fclk)    +0.042 ns (out_fclk)
chip hold, fast (sign-off)          0 ns              +0.064 ns               +0.054 ns
out_fclk setup, flat, slow          0 ns              +0.044 ns               +0.053 ns
core_clk hold, flat, fast           0 ns              +0.043 ns               +0.074 ns
output pins, least window margin    0 ns              0.114 ns                0.185 ns (slow)
core_clk insertion, skew (slow)     6.0 ns, 0.8 ns    2.64 ns, 0.68 ns        3.03 ns, 0.52 ns
core_clk insertion, skew (fast)     6.0 ns, 0.8 ns    --                      1.28 ns, 0.25 ns
fe_clk insertion, capture skew      3.5 ns, 0.5 ns    2.01 ns, 0.083 ns       2.00 ns, 0.080 ns
lane clock-to-data mismatch         +/-0.8 ns         0.610 ns slow           0.552 ns slow
partition utilization               56%               56.31%                  56.34%
static IR drop, top + partition     3% per rail       1.71% VDD, 1.66% VSS    1.79% VDD, 1.81% VSS
==================================  ================  ======================  ======================

The output window follows the new base of the plan: the output
registers and out_fclk's delay cell hang from one rec_clk branch
buffer, and the delay cell joins the net of that branch which leaves
the pins the most margin (clknet_2_2__f_rec_clk_output on the fourth
layout, least margin 0.092 ns at the tree stage). The chip's clock
insertion grew by 0.4 ns, since the core tree now reaches 125 clock
gates and balances the registers behind them; it stays half the
limit.

3 Clock gates
=============

In the synthesized netlists the partition holds 55 gates, which clock
1,836 of its 2,920 registers, and the top 125 (32 of them in the output
FIFO since 1.0), which clock 5,039 of its 6,747. Synthesis inferred
none, and the gated clocks drive register clock pins only.

4 Pictures
==========

doc/images/ttm_beam_2v0.png and doc/images/ttm_top_2v0.png (make
gated-pictures) show the fifth layout. The partition is 15.12 um lower
than in 1.2, and the chip's die 30 um lower.
