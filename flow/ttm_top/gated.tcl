# ----------------------------------------------------------------
# gated.tcl  Chip top values of release 2.0
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------
# The output registers and out_fclk's delay cells hang from one rec_clk
# branch
set output_branch 1

# Sign-off bounds clock pin slew at 150 ps at the typical corner. On the
# first 2.0 layouts a leaf planned within 0.20 ns at the slow corner
# reached 174 ps typical after routing, so the tree aims at 0.16 ns.
set clock_max_slew 0.16

# Behind the clock gates the tree is deeper on one side of some scan
# paths, and on the 2.0 layout hold at the fast corner came out 0.09 ns
# below the route stage's estimate on one of them, so repair keeps
# 0.10 ns of hold margin.
set hold_margin 0.10
