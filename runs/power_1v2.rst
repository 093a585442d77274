.. ----------------------------------------------------------------
.. power_1v2.rst  Power breakdown of release 1.2
.. ----------------------------------------------------------------

=========================
Release 1.2 power by unit
=========================

Sign-off's power check ran on the 1.2 layouts of both levels in the
clean make signoff of commit a0cf3d6 (fresh clone, empty build folder,
runs ttm_beam-eco2 and ttm_top-eco2). It runs the bench's workload on
the final netlist for 799 us at 118 MHz, at the typical corner with
extracted wires. The tables below are the output of
``python3 scripts/power_units.py RUN`` on each run's folder, unchanged.
Registers and clock gates keep their hierarchical names in the flat
netlist and are summed by unit; every other cell is summed by kind.

The partition's registers draw 13.67 mW of its 18.02 mW and its clock
tree (sg13g2_buf_2 and the larger inverters) most of the 4.10 mW, while
the logic between them draws 0.13 mW. At the top, the output pads draw
19.74 mW and the four partitions 72.08 mW, which the chip's figure adds
as macro power. The output FIFO's 2,097 registers, gated since 1.0,
draw 0.34 mW where the ungated top merge's 2,093 draw 9.77 mW.

1 ttm_beam-eco2
===============

::

   Figure                      Value
   power_mw                    18.025
   clock_power_mw              4.096
   sequential_power_mw         13.667
   combinational_power_mw      0.130
   macro_power_mw              0.133
   pad_power_mw                0.000
   leakage_power_mw            0.049
   cell_area_um2               321916.291
   core_area_um2               1722268.397
   die_area_um2                1735531.661
   workload_ns                 799237.880

   Registers and clock gates by unit (instance table, 18.02 mW in all cells)
   Unit                                Registers  Gates       mW
   u_tree                                   1049      0    4.682
   u_regs                                    856      0    4.214
   u_tag                                     142      0    0.640
   u_extend                                  129      0    0.632
   u_bound                                   123      0    0.602
   u_decode                                   91      0    0.460
   u_correct                                  93      0    0.437
   g_fifo[1]                                  88      0    0.409
   g_fifo[2]                                  88      0    0.405
   g_fifo[3]                                  88      0    0.404
   g_fifo[0]                                  88      0    0.395
   u_gate                                     38      0    0.165
   u_bist                                     29      0    0.145
   u_calib                                    16      0    0.069

   Other cells by kind, largest first
   Cell                                    Count       mW
   sg13g2_buf_2                              558    2.994
   sg13g2_inv_4                              103    0.444
   sg13g2_inv_16                              15    0.335
   sg13g2_buf_16                               6    0.187
   RM_IHPSG13_1P_512x16_c2_bm_bist             1    0.104
   sg13g2_buf_4                               40    0.085
   sg13g2_decap_8                          54097    0.043
   RM_IHPSG13_2P_512x32_c2_bm_bist             4    0.029

2 ttm_top-eco2
==============

::

   Figure                      Value
   power_mw                    122.932
   clock_power_mw              9.004
   sequential_power_mw         21.313
   combinational_power_mw      0.713
   macro_power_mw              72.098
   pad_power_mw                19.803
   leakage_power_mw            0.084
   cell_area_um2               833061.802
   core_area_um2               9051072.710
   die_area_um2                14233974.000
   workload_ns                 799237.880

   Registers and clock gates by unit (instance table, 50.83 mW in all cells)
   Unit                                Registers  Gates       mW
   u_top_merge                              2093      0    9.767
   u_shot_unit                               330      0    1.697
   g_link[3]                                 364      0    1.435
   g_link[1]                                 364      0    1.421
   g_link[2]                                 364      0    1.419
   g_link[0]                                 364      0    1.409
   u_top_regs                                264      0    1.315
   u_reg_bus                                 249      0    1.201
   u_spi                                      95      0    0.441
   u_serializer                               82      0    0.365
   u_out_fifo                               2097     32    0.338
   u_reset_ctrl                               57      0    0.284
   u_bist_seq                                 54      0    0.270
   u_rec_reset                                 2      0    0.009

   Other cells by kind, largest first
   Cell                                    Count       mW
   sg13g2_IOPadOut16mA                        30   19.737
   sg13g2_buf_2                             7206    3.709
   sg13g2_buf_16                             104    1.771
   sg13g2_buf_8                             1398    0.944
   sg13g2_buf_1                             6282    0.795
   sg13g2_inv_4                              224    0.769
   sg13g2_buf_4                             5215    0.757
   sg13g2_inv_16                              24    0.448
