.. ----------------------------------------------------------------
.. power_2v0.rst  Power of release 2.0 against release 1.2
.. ----------------------------------------------------------------

==================================
Release 2.0 power against 1.2
==================================

Sign-off's power check runs the bench's workload on the final netlist
for 799 us at 118 MHz, at the typical corner with extracted wires. The
1.2 figures are those of the clean make signoff of commit a0cf3d6 (run
ttm_beam-eco2). The 2.0 partition's are those of its sign-off run with
--record on the partition built by the flow of commit 12fa00e (run
ttm_beam-gated, SIGNOFF PASS), whose GDS the fourth and fifth builds
repeat. The
table below is the output of ``python3 scripts/power_units.py RUN
--before RUN_1V2 --rows 15``, unchanged.

1 Partition
===========

::

   Figure                              before           after    change
   power_mw                            18.025           7.906    -56.1%
   clock_power_mw                       4.096           2.379    -41.9%
   sequential_power_mw                 13.667           5.274    -61.4%
   combinational_power_mw               0.130           0.121     -6.9%
   macro_power_mw                       0.133           0.133     +0.0%
   pad_power_mw                         0.000           0.000        --
   leakage_power_mw                     0.049           0.049     -1.0%
   cell_area_um2                   321916.291      310051.930     -3.7%
   core_area_um2                  1722268.397     1700328.672     -1.3%
   die_area_um2                   1735531.661     1713562.906     -1.3%
   workload_ns                     799237.880      799237.880     +0.0%

   Registers, clock gates and their power by unit, before and after
   Unit                                Registers      Gates               mW
   u_tree                          1049 ->  1050    0 ->  22   4.682 ->  1.625
   u_regs                           856 ->   856    0 ->   7   4.214 ->  0.499
   u_tag                            142 ->   142    0 ->   2   0.640 ->  0.357
   u_extend                         129 ->   129    0 ->   2   0.632 ->  0.460
   u_bound                          123 ->   123    0 ->   1   0.602 ->  0.522
   u_decode                          91 ->    91    0 ->   1   0.460 ->  0.332
   u_correct                         93 ->    93    0 ->   0   0.437 ->  0.437
   g_fifo[1]                         88 ->    88    0 ->   5   0.409 ->  0.194
   g_fifo[2]                         88 ->    88    0 ->   5   0.405 ->  0.192
   g_fifo[3]                         88 ->    88    0 ->   5   0.404 ->  0.186
   g_fifo[0]                         88 ->    88    0 ->   5   0.395 ->  0.187
   u_gate                            38 ->    38    0 ->   0   0.165 ->  0.166
   u_bist                            29 ->    29    0 ->   0   0.145 ->  0.145
   u_calib                           16 ->    16    0 ->   0   0.069 ->  0.069

   Other cells by kind, before and after
   Cell                                    Count               mW
   sg13g2_buf_2                     558 ->   410   2.994 ->  1.008
   sg13g2_inv_4                     103 ->   187   0.444 ->  0.018
   sg13g2_inv_16                     15 ->    14   0.335 ->  0.000
   sg13g2_buf_16                      6 ->    16   0.187 ->  0.448
   RM_IHPSG13_1P_512x16_c2_bm_bist       1 ->     1   0.104 ->  0.104
   sg13g2_buf_4                      40 ->    62   0.085 ->  0.222
   sg13g2_decap_8                 54097 -> 53824   0.043 ->  0.043
   RM_IHPSG13_2P_512x32_c2_bm_bist       4 ->     4   0.029 ->  0.029

The registers' own power fell by 8.39 mW and the clock tree's by
1.72 mW. The merge tree and the register block, where most registers
hold, fell the most (4.68 to 1.63 mW and 4.21 to 0.50 mW). The channel
FIFOs' pointers and epoch counts halved their units' power. The stages
without gates (correct, gate, BIST, calibration) are unchanged.

The saving of each step is compared below with the estimate of the
specification, section 13.3.

======  =====================================  ==========  ==================================
Step    Where                                  Estimate    Measured
======  =====================================  ==========  ==================================
a       groups that hold under an enable       8.8 mW      9.99 mW (all but the decode unit)
b       decode stage's epoch_last (26 bits)    up to       0.13 mW (decode 0.460 to 0.332 mW)
                                               2.3 mW
all                                            --          10.12 mW (18.03 to 7.91 mW, -56%)
======  =====================================  ==========  ==================================

Step a saved more than estimated because the clock tree shrank with it:
558 to 410 leaf buffers of sg13g2_buf_2, and 2.99 to 1.01 mW in them.
Step b went to one stage only (specification, section 13.4).

2 Chip
======

The chip's power check passed in the full sign-off run of the third 2.0
layout (commit 12fa00e), which failed its clocks check alone (10 clock
pins at 174 ps of slew, limit 150) and met every goal (6 of 6). Its
figures against the 1.2 run ttm_top-eco2 follow, from the same script.
The chip's macro power is that of the four partitions at their own
runs' figure and its SRAMs.

::

   Figure                              before           after    change
   power_mw                           122.932          67.137    -45.4%
   clock_power_mw                       9.004           6.131    -31.9%
   sequential_power_mw                 21.313           8.671    -59.3%
   combinational_power_mw               0.713           0.632    -11.4%
   macro_power_mw                      72.098          31.625    -56.1%
   pad_power_mw                        19.803          20.079     +1.4%
   leakage_power_mw                     0.084           0.086     +3.1%
   cell_area_um2                   833061.802      780665.558     -6.3%
   core_area_um2                  9051072.710     8954140.205     -1.1%
   die_area_um2                  14233974.000    14114994.000     -0.8%
   workload_ns                     799237.880      799237.880     +0.0%

   Registers, clock gates and their power by unit, before and after
   Unit                                Registers      Gates               mW
   u_top_merge                     2093 ->  2061    0 ->  22   9.767 ->  3.676
   u_shot_unit                      330 ->   330    0 ->   3   1.697 ->  1.442
   g_link[3]                        364 ->   364    0 ->  11   1.435 ->  0.354
   g_link[1]                        364 ->   364    0 ->  11   1.421 ->  0.356
   g_link[2]                        364 ->   364    0 ->  11   1.419 ->  0.356
   g_link[0]                        364 ->   364    0 ->  11   1.409 ->  0.350
   u_top_regs                       264 ->   264    0 ->  15   1.315 ->  0.306
   u_reg_bus                        249 ->   249    0 ->   2   1.201 ->  0.888
   u_spi                             95 ->    95    0 ->   4   0.441 ->  0.073
   u_serializer                      82 ->    82    0 ->   0   0.365 ->  0.366
   u_out_fifo                      2097 ->  2097   32 ->  32   0.338 ->  0.339
   u_reset_ctrl                      57 ->    57    0 ->   0   0.284 ->  0.283
   u_bist_seq                        54 ->    54    0 ->   3   0.270 ->  0.095
   u_rec_reset                        2 ->     2    0 ->   0   0.009 ->  0.009

   Other cells by kind, before and after
   Cell                                    Count               mW
   sg13g2_IOPadOut16mA               30 ->    30  19.737 -> 19.988
   sg13g2_buf_2                    7206 ->  5664   3.709 ->  0.733
   sg13g2_buf_16                    104 ->   192   1.771 ->  1.543
   sg13g2_buf_8                    1398 ->  1766   0.944 ->  1.403
   sg13g2_buf_1                    6282 ->  6144   0.795 ->  1.644
   sg13g2_inv_4                     224 ->   391   0.769 ->  0.023
   sg13g2_buf_4                    5215 ->  4336   0.757 ->  0.573
   sg13g2_inv_16                     24 ->    14   0.448 ->  0.271

Against the goals of the plan the chip draws 67.14 mW (below 122.93 mW)
and 47.06 mW without its pads (power_mw less pad_power_mw, goal at most
82.50 mW, 80% of 1.2's 103.13 mW). The top's own logic, registers and
trees fell from 31.03 to 15.43 mW, against 16 mW estimated for step a
at the top. The top merge fell the most (9.77 to 3.68 mW), then the
link receivers (5.68 to 1.42 mW). The removal of the top root's 32
bound registers (step c, estimated at 0.2 mW at most) is part of the
top merge's figure. The pads drew 0.28 mW more than in 1.2, and the
serializer and output FIFO, which 2.0 leaves as they were, drew the
same.

3 Release layout
================

The figures above come from the third 2.0 layout. The release layout
is the seventh, which adds the partition port change and the start of
the partition's scan chain next to scan_in, and its clean make signoff
of commit fe18f3b passed sign-off at both levels (runs ttm_beam-gated
and ttm_top-gated, with --record). The 1.2 runs that the tables above
compare against were not kept on this machine, so the tables below are
the output of ``python3 scripts/power_units.py RUN --rows 15`` for each
level alone, unchanged. The 1.2 figures are in runs/power_1v2.rst.

::

   Figure                      Value
   power_mw                    8.053
   clock_power_mw              2.520
   sequential_power_mw         5.279
   combinational_power_mw      0.121
   macro_power_mw              0.133
   pad_power_mw                0.000
   leakage_power_mw            0.049
   cell_area_um2               310999.046
   core_area_um2               1700328.672
   die_area_um2                1713562.906
   workload_ns                 799237.880

   Registers and clock gates by unit (instance table, 8.05 mW in all cells)
   Unit                                Registers  Gates       mW
   u_tree                                   1050     22    1.628
   u_bound                                   123      1    0.522
   u_regs                                    856      7    0.499
   u_extend                                  129      2    0.462
   u_correct                                  93      0    0.438
   u_tag                                     142      2    0.357
   u_decode                                   91      1    0.331
   g_fifo[1]                                  88      5    0.194
   g_fifo[2]                                  88      5    0.191
   g_fifo[0]                                  88      5    0.187
   g_fifo[3]                                  88      5    0.186
   u_gate                                     38      0    0.166
   u_bist                                     29      0    0.145
   u_calib                                    16      0    0.069

   Other cells by kind, largest first
   Cell                                    Count       mW
   sg13g2_buf_2                              358    1.062
   sg13g2_buf_8                               50    0.750
   sg13g2_buf_16                              10    0.340
   sg13g2_buf_1                             1887    0.166
   RM_IHPSG13_1P_512x16_c2_bm_bist             1    0.104
   sg13g2_decap_8                          53739    0.043
   sg13g2_inv_2                              347    0.030
   RM_IHPSG13_2P_512x32_c2_bm_bist             4    0.029

::

   Figure                      Value
   power_mw                    67.792
   clock_power_mw              6.377
   sequential_power_mw         8.694
   combinational_power_mw      0.620
   macro_power_mw              32.211
   pad_power_mw                19.890
   leakage_power_mw            0.086
   cell_area_um2               792359.366
   core_area_um2               8954140.205
   die_area_um2                14114994.000
   workload_ns                 799237.880

   Registers and clock gates by unit (instance table, 35.58 mW in all cells)
   Unit                                Registers  Gates       mW
   u_top_merge                              2061     22    3.687
   u_shot_unit                               330      3    1.448
   u_reg_bus                                 249      2    0.890
   u_serializer                               82      0    0.366
   g_link[1]                                 364     11    0.357
   g_link[2]                                 364     11    0.357
   g_link[3]                                 364     11    0.355
   g_link[0]                                 364     11    0.351
   u_out_fifo                               2097     32    0.338
   u_top_regs                                264     15    0.307
   u_reset_ctrl                               57      0    0.284
   u_bist_seq                                 54      3    0.095
   u_spi                                      95      4    0.073
   u_rec_reset                                 2      0    0.009

   Other cells by kind, largest first
   Cell                                    Count       mW
   sg13g2_IOPadOut16mA                        30   19.825
   sg13g2_buf_16                             197    1.831
   sg13g2_buf_2                             6533    1.640
   sg13g2_buf_8                             1625    1.495
   sg13g2_buf_4                             4940    0.886
   sg13g2_inv_16                              14    0.235
   sg13g2_buf_1                             5973    0.229
   sg13g2_inv_8                               57    0.169

=========================  ==========  =============  ==============  =========
Figure                     1.2         2.0, third     2.0, release    Goal
=========================  ==========  =============  ==============  =========
partition power_mw         18.03       7.91           8.05            14.4
chip power_mw              122.93      67.14          67.79           < 122.93
chip power without pads    103.13      47.06          47.90           82.50
chip pad_power_mw          19.80       20.08          19.89           --
=========================  ==========  =============  ==============  =========

The release layout draws 0.14 mW more in each partition than the third
(clock tree 2.38 to 2.52 mW) and 0.65 mW more at the chip. Every goal
is met.
