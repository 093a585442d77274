.. ----------------------------------------------------------------
.. eco2_bench.rst  Bench checks of release 1.2 on releases 1.1 and 1.2
.. ----------------------------------------------------------------

=====================================
Bench checks of release 1.2
=====================================

The release 1.2 bench (eco/tb2.patch, tb/README.rst section 4.3) adds a
check for each of the design review rows E4 to E7 and T2 to existing
runs. Each check was written before the RTL change was simulated, and
make eco2-bench-release runs the three runs that hold the checks of E4
to E6 on two copies: release 1.1's RTL with the 1.2 bench
(build/eco2/release_bench), where each must end in BENCH FAIL, and the
1.2 sources (build/eco2/src), where each must pass. The simulator's own
exit status is 0 in both cases, since the verdict is the bench's last
line.

The following table gives the result of make eco2-bench-release on the
working build of commits a15f54f and a0cf3d6 (the same lines at both),
with the failing lines on release 1.1.

================  ====  ============  ===========  ================================================
Run               Row   Release 1.1   Release 1.2  Failing lines on release 1.1
================  ====  ============  ===========  ================================================
test=resets       E4    BENCH FAIL    BENCH PASS   CTRL after a write begun before rst_n reads
                        (3 errors)                 00000100, expected 00000000; STATUS[8:0] reads
                                                   100 while 000 are held in reset; write cut by
                                                   rst_n: spi_miso went high in a frame begun
                                                   before rst_n
test=links        E5    BENCH FAIL    BENCH PASS   MISSED_GROUP[2] counted 1, expected 7
                        (1 error)
test=bist_queued  E6    BENCH FAIL    BENCH PASS   beam 0 CNT_DISCARD rise in a burst cut by BIST
                        (4 errors)                 is 170, expected 154 to 162 (the same in beams
                                                   1 to 3)
================  ====  ============  ===========  ================================================

The spi_miso check of row E7 runs after every frame of every run. The
silicon is unchanged, so it passes on both releases; it is the
interface's statement that changed. Run once by hand with the check
moved one core_clk edge earlier (+miso_quiet_edge=2 on test=calib, 1.2
sources), it failed as it must: "spi_miso reads 1 at core_clk edge 2
after spi_cs_n rose".

The rate check of row T2 is made of assertions in the top merge
(eco/rtl2.patch), because sign-off's bench rules keep the bench at the
chip's pins. port_credit asserts that a popped port gives its credit
back in the next cycle, port_rate that a port popped in four cycles
running, each with a record arriving for a credit, still holds a record,
and root_rate that the root writes in every cycle once every port flows.
They pass on release 1.2 in all twelve runs. With a top port buffer's
room_popped stuck at 0, applied by hand to a copy of the 1.2 sources of
commit a0cf3d6, test=resets failed with 11,848 failed assertions, among
them root_rate in the refill that follows an output-path reset with
every beam backlogged:

::

  ttm_top_merge.sv:225 concurrent assertion failed, Time: 923653289, Scope: u_top_merge.root_rate
  ttm_top_merge.sv:215 concurrent assertion failed, Time: 972785541, Scope: u_top_merge.g_rate[2].port_credit

port_credit fails from the first pop of any run with that fault
(11,818 times in this run), root_rate 30 times. port_rate does not fail
on it, since with credits given only every other cycle no four cycles
running each bring a record. In its first form, which also took a cycle
without a credit in flight as answered, port_rate failed on the mutant
too, but it also fired on correct RTL when a full port was popped four
times running, and it was narrowed (commit a0cf3d6). The burst is shown
to happen: with the consequents inverted in a scratch copy of the first
form, port_rate of port 0 and root_rate failed in every cycle of the
refill (923,627 to 923,932 ns), and the run checks at the pins that
every beam holds a backlog (at least 533, 149, 166 and 160 records) and
that 46 records of beam 0 leave in a row.

All twelve runs passed on the 1.2 sources in the project's simulator
and in Verilator. On release 1.1 only resets, links and bist_queued
failed. Sign-off's own bench check of the 1.2 configurations is in
the make signoff of release 1.2 (README, section 1.1).
