.. ----------------------------------------------------------------
.. clock_leaf_slew.rst  Clock slew at a register far from its leaf
.. ----------------------------------------------------------------

======================================
Clock slew at a register far from leaf
======================================

The first clean make signoff (commit f477b68) signed the partition off
and failed the chip's clocks check on one of 6,779 register clock pins::

    fail slew/func/typ_1p20V_25C: 174.91 ps (at most 150), u_reg_bus.rsp_rdata[2]$_DFF_PP0_/CLK; 1 of 6779 pins over

Every other clock pin stood at 128 ps or less. The register had a leaf
of its own, clknet_leaf_396, driven by an sg13g2_buf_2. The tree builder
placed that buffer 205 um from the register, both in the crowded gap
between the partition rows, and legalizing the repair's cells in the
routing stage then pushed the register a further 415 um west. The weak
buffer drove 614 um of wire, which gave 296 ps at the slow corner
against 198 ps at the next pin.

The routing stage now looks at every leaf buffer after legalization. An
sg13g2_buf_2 whose register lies more than 120 um away becomes an
sg13g2_buf_8, and the cells are legalized again before the incremental
global route ends (commit aba35c7). Nine leaves changed. Locking every
register along with the tree, which was tried first, kept the register
in place but cost 0.35 ns of core_clk setup in the flow, since the
repair's buffers then had to go round 6,779 fixed cells.

The table gives sign-off's timing group (clocks, slack, electrical) on
the flow's layout of each commit, from runs that judged the DEF alone.

=========================  ===============  ===============
Figure                     f477b68          aba35c7
=========================  ===============  ===============
worst clock pin slew, typ  174.9 ps         132.1 ps
pins over 150 ps           1                0
setup, worst group         --               +0.030 ns
hold, worst                --               +0.064 ns
flow core_clk setup, slow  +0.431 ns        +0.236 ns
flow hold, fast            +0.095 ns        +0.040 ns
=========================  ===============  ===============

The f477b68 run was stopped after this failure, before its drc and
mutants had ended. Its own checks all passed (make -k checks).
