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

# The chip's scan_in arrives at the farthest partition pin 6.26 ns after
# the mean clock in functional mode (4.2 ns of board delay, its pad and
# the channel), where the port budget is 3.0 ns. On the sixth 2.0 layout
# the chain began 1.3 mm from the pin and that path missed by 0.46 ns at
# the chip. The chain therefore starts next to the pin, and the repair
# times scan_in at 6.26 ns with 0.2 ns of margin.
set scan_start_nearest 1
set scan_arrival       6.5

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------
# Each corner's timing view reads the extraction scaled for its corner,
# as sign-off times it
set corner_parasitics 1
