.. ----------------------------------------------------------------
.. release_2v0.rst  Release 2.0 layouts and runs
.. ----------------------------------------------------------------

=============================
Release 2.0 layouts
=============================

Release 2.0 was laid out seven times by the flow of 1.0 with the 2.0
settings, each build in a folder of its own under build/. The first
five layouts took about ten minutes for both levels to the final DEF,
the last two under five, and the chip's seal ring and fill about forty
more. The partition came out the same from the third to the fifth build
(the same GDS, SHA-256 equal). The sixth took the partition port change
(gated/port_bound.patch), and the seventh the start of the partition's
scan chain next to scan_in. The seventh is the release layout: the
clean make signoff of commit fe18f3b built it, and a second build of
the same sources in another folder gave the same partition GDS and the
same chip DEF and netlist (SHA-256 equal).

1 Runs
======

The runs below decided the flow changes of 2.0. Slack is sign-off's,
or the flow's final extraction where marked.

=======  ========  ==============================================  ==========================================
Layout   Commit    Run                                             Result and change
=======  ========  ==============================================  ==========================================
first    64dabd4   partition sign-off                              rtl check: the RTL reader refused a memory
                                                                   written on several gated clocks; arrays
                                                                   with a gate per entry are packed (b95b0ac)
second   b95b0ac   partition sign-off                              28 checks passed; goals failed on a die
                                                                   goal mis-rounded by 26 um2 (396e3ce)
second   b95b0ac   chip flow, final extraction                     out_fclk setup -0.002 ns at slow; the
                                                                   delay cell may join any net of the output
                                                                   branch (cc1a36b), then +0.051 ns
second   b95b0ac   own flat timing check                           rst_n pad to a partition's reset pin
                                                                   -0.026 ns against the 8.0 ns bound; the
                                                                   partition's repair times rst_n at 4.7 ns
                                                                   (12fa00e), then +0.643 ns
third    12fa00e   ttm_beam-gated, --record                        SIGNOFF PASS, 29 checks
third    12fa00e   ttm_top-gated, full run (29 checks passed,      clocks failed: 10 clock pins at 174 ps
                   drc, goals and power among them)                typical behind one buf_1 leaf (limit
                                                                   150); tree aim 0.16 ns (84e8802)
fourth   84e8802   ttm_top-gated, slack and clocks                 clocks 40 of 40; hold -0.024 ns at fast
                                                                   on a scan path behind a gate, where the
                                                                   flow had +0.066 ns
fifth    79d0757   ttm_top-gated, slack and clocks (stopped in     hold stage on the routed chip, 234 delay
                   its routing check)                              cells: hold +0.054 ns, setup +0.042 ns
sixth    a01cd3e   ttm_top-gated, slack                            setup -0.464 ns at slow in func mode,
                                                                   scan_in[3] to u_beam3: the partition's
                                                                   chain began 1.3 mm from its scan_in pin
                                                                   (view setup 1.37 ns); the chain starts
                                                                   next to the pin and repair times scan_in
                                                                   at 6.5 ns (fe18f3b)
seventh  fe18f3b   ttm_top-gated, slack; clocks, electrical,       view setup of scan_in -0.07 ns; setup
                   routing and antenna                             +0.055 ns, hold +0.072 ns; all passed
seventh  fe18f3b   clean make signoff, --record                    SIGNOFF PASS at ttm_beam-gated (29
                                                                   checks) and ttm_top-gated (30); own
                                                                   checks and the stricter antenna deck
                                                                   pass
=======  ========  ==============================================  ==========================================

The hold stage's own timer, with the routed chip extracted at sign-off's
minimum RC, read the failing scan path of the fifth layout at +0.093 ns
where sign-off read -0.014 ns. The capture clock reached the register
0.17 ns later in sign-off's timing, most of it at one buffer of the
core tree. The cause of that difference was not found, and the stage's
margin of 0.12 ns covers it on this layout only.

2 Timing of the release layout
==============================

The project's own checks ran on the seventh layout (make gated-checks):
flat timing, clock tree, pin margins, utilization, IR split, scan shift
and x after reset passed at both corners. They read the chip's final
extraction scaled 1.12 at slow and 0.88 at fast, as sign-off times it
and as the 1.2 checks did. The checks of the fifth layout read the
chip's nominal extraction at both corners (the partition's was scaled),
so its column below is not comparable at the top's wires. The table
compares them with the clean make signoff of release 1.2 (commit
a0cf3d6).

==================================  ================  ====================  ====================  ====================
Figure                              Limit             1.2                   2.0, fifth layout     2.0, seventh layout
                                                                            (top wires nominal)
==================================  ================  ====================  ====================  ====================
chip setup, slow (sign-off)         0 ns              +0.030 ns (out_fclk)  +0.042 ns (out_fclk)  +0.055 ns (out_fclk)
chip hold, fast (sign-off)          0 ns              +0.064 ns             +0.054 ns             +0.072 ns
out_fclk setup, flat, slow          0 ns              +0.044 ns             +0.053 ns             +0.055 ns
core_clk hold, flat, fast           0 ns              +0.043 ns             +0.074 ns             +0.076 ns
output pins, least window margin    0 ns              0.114 ns              0.185 ns (slow)       0.074 ns (slow)
spi_miso after spi_sclk, slow       35 ns             --                    --                    32.99 ns
spi_miso after spi_sclk, fast       35 ns             --                    --                    28.58 ns
core_clk insertion, skew (slow)     6.0 ns, 0.8 ns    2.64 ns, 0.68 ns      3.03 ns, 0.52 ns      2.93 ns, 0.57 ns
core_clk insertion, skew (fast)     6.0 ns, 0.8 ns    --                    1.28 ns, 0.25 ns      1.08 ns, 0.18 ns
fe_clk insertion, capture skew      3.5 ns, 0.5 ns    2.01 ns, 0.083 ns     2.00 ns, 0.080 ns     1.94 ns, 0.176 ns
lane clock-to-data mismatch         +/-0.8 ns         0.610 ns slow         0.552 ns slow         0.521 ns slow
partition utilization               56%               56.31%                56.34%                56.40%
static IR drop, top + partition     3% per rail       1.71% VDD, 1.66% VSS  1.79% VDD, 1.81% VSS  1.83% VDD, 1.73% VSS
==================================  ================  ====================  ====================  ====================

The output window follows the new base of the plan: the output
registers and out_fclk's delay cell hang from one rec_clk branch
buffer, and the delay cell joins the net of that branch which leaves
the pins the most margin. At the scaled corners the least pin margin
is 0.074 ns at slow, below 1.2's 0.114 ns, and 0.408 ns at fast. The
chip's clock insertion grew by 0.3 ns over 1.2's, since the core tree
now reaches 125 clock gates and balances the registers behind them; it
stays under half the limit.

spi_miso's latency is measured from a spi_sclk edge at its pin: the
late path to the first synchronizer stage with its setup less that
register's early clock, three core_clk periods (a missed capture edge,
the second stage and miso_q, found along the netlist), and miso_q's
late clock-to-pin into 10 pF. On the sixth layout it was 34.75 ns at
slow. The promise of the integration notes counts from the pin; the
board's driver of the SDC adds 0.27 ns before it.

3 Clock gates
=============

In the synthesized netlists the partition holds 55 gates, which clock
1,836 of its 2,920 registers, and the top 125 (32 of them in the output
FIFO since 1.0), which clock 5,039 of its 6,747. Synthesis inferred
none, and the gated clocks drive register clock pins only.

4 Pictures
==========

doc/images/ttm_beam_2v0.png and doc/images/ttm_top_2v0.png (make
gated-pictures) show the seventh layout. The partition is 15.12 um lower
than in 1.2, and the chip's die 30 um lower.
