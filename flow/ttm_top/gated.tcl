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

# ----------------------------------------------------------------
# Hold repair after routing
# ----------------------------------------------------------------
# The fourth and fifth 2.0 layouts missed hold at the fast corner in
# sign-off by 0.024 and 0.014 ns on scan paths behind clock gates, where
# the repair before routing had estimated +0.06 ns. The routed chip is
# therefore timed again at minimum RC and such paths get a delay cell.
# The project's timer reads these paths up to 0.11 ns better than
# sign-off (+0.093 against -0.014 ns on the fifth layout), so every scan
# input below 0.12 ns gets one.
set routed_stage    hold
set hold_eco_margin 0.12
