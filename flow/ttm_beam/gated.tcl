# ----------------------------------------------------------------
# gated.tcl  Beam partition values of release 2.0
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------
# The chip bounds rst_n from its pad to the first register at 8.0 ns,
# 0.47 ns short of the period, and on the 2.0 layout the top takes
# 4.04 ns to the farthest partition pin. The repair therefore times the
# partition's reset as arriving 4.04 + 0.47 ns after the clock, with
# 0.2 ns of margin, where the port budget of the constraints is 3.0 ns.
set reset_arrival 4.7

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------
# Each corner's timing view reads the extraction scaled for its corner,
# as sign-off times it
set corner_parasitics 1
