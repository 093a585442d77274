# ----------------------------------------------------------------
# check_pin_margins_faults.tcl  A slow input pad on fe_lane0[3]
# ----------------------------------------------------------------

# The pad of lane 3 of link 0 passes its data 6 ns late, far beyond the
# mismatch limit of the lane and the spread of its link.
set pad [get_cells {g_pad_lane[3].u_pad_fe_lane0.u_pad}]
set_assigned_delay -cell -from [get_pins -of_objects $pad -filter "name == pad"] \
  -to [get_pins -of_objects $pad -filter "name == p2c"] 6.0
