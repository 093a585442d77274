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
ttm_beam-gated, SIGNOFF PASS), whose GDS the later builds repeat. The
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
layout (commit 12fa00e). The run had not ended when this record was
written, so the figures below are sums over its instance table, taken
the same way for the 1.2 run (ttm_top-eco2).

===========================  ==========  ==========
Top's own cells (mW)         1.2         2.0, third
===========================  ==========  ==========
all cells                    50.83       35.51
pad cells                    19.80       20.08
logic, registers and trees   31.03       15.43
===========================  ==========  ==========

The logic, registers and trees of the top fell by 15.6 mW, against the
16 mW estimated for step a at the top. The removal of the top root's 32
bound registers (step c, estimated at 0.2 mW at most) is part of that
figure. With the partitions at 7.91 mW each, the chip comes to about
67 mW in all and 47 mW without its pads, against 122.93 and 103.13 mW in
1.2. The chip's figures by unit and against its goals come with the full
sign-off run of the current layout.
