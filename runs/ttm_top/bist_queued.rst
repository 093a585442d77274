.. ----------------------------------------------------------------
.. bist_queued.rst  BIST on undrained beams, and out_data after halt
.. ----------------------------------------------------------------

=========================================
BIST on undrained beams, out_data at halt
=========================================

Two bench checks of the ECO bench (tb/ with eco/tb.patch) were written
from the interface specification before the ECO, and run on the RTL of
release 1.0 and on the patched RTL of release 1.1, from a copy of the
sources with the bench patch alone (1.0) and with both patches (1.1).
make eco-bench-release runs both in the simulator and fails unless each
fails on 1.0 and passes on 1.1; CI runs it. The lines below are from
that target (logs in build/eco/bench_release), and Verilator gave the
same counts.

+test=bist_queued +seed=12 backs the output link up with rec_clk held
off until every channel FIFO of every beam holds words, clears every
beam's CTRL.enable, starts BIST at once, and keeps rec_clk off through
BIST and the reload of the calibration tables. It then lets at most the
59 records that the top can hold at the BIST start leave (output FIFO
32, serializer 1, port buffers 4 x 5, top nodes 3 x 2), requires every
beam to read STATUS.drained after BIST, and checks the records and
counters of new traffic once the beams are enabled again. On 1.0::

    ERROR 343121 ns: beam 0 STATUS reads 00000000 after BIST, not drained
    ERROR 401121 ns: beam 0 refused a calibration or delay write while disabled (STATUS 00000004)
    ERROR 525321 ns: bist_queued: more than the 59 records that the top holds left after BIST started
    ERROR 527276 ns: record matches no expected hit: 14ffffffaaaaaaaa (beam 1 ch 1 shot 4294967210 tof 5592405 gate 0)
    bist_queued: 501 records left after BIST, 1784 queued hits given up
    records matching no expected hit 1545, records out of order 0
    BENCH FAIL 1565 errors in test bist_queued

The keys 0xaaaaaaaa are the BIST pattern read out of the channel SRAMs
after bist_en fell, and the beams refused the reload because they still
held words. On 1.1::

    bist_queued: 59 records left after BIST, 1848 queued hits given up
    records 651, cut 0, hits expected but not seen 0, fires 12, SPI frames 234, 1472.6 us simulated
    BENCH PASS

The resets run now also checks that out_data reads 0 from the second
idle beat after out_valid falls in each output-path reset until the
first record after the release. On 1.0 the lanes kept the last beat::

    ERROR 541701 ns: out_data reads bd70 on idle beat 3 after an output-path reset
    ...                (one for each of the 10 output-path resets)
    BENCH FAIL 10 errors in test resets

On 1.1 the run passes with out_data checked after 10 of 10 resets.

The other ten runs pass on both. Sign-off's bench check on the ECO
configuration ran all twelve in 36.5 s of their 40 s budget, bist_queued
taking 3.5 s. make signoff runs the twelve through sign-off's bench,
gate simulation and mutant checks.

Sign-off's mutant check drew the same mutants for the chip as in 1.0 and
still caught 27 of 30, and 14 of 20 control mutants, with the ECO bench.
The six control survivors are shown equivalent or unobservable at the
pins in tb/README.rst, section 4.2. One of them, the prefetch's released
key kept on every pop, led to a new last part of the epochs run that
catches two stronger forms of it, checked with forced mutants in the
simulator.
