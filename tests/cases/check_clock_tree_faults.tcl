# ----------------------------------------------------------------
# check_clock_tree_faults.tcl  One late capture register on link 0
# ----------------------------------------------------------------

# The cell that drives the clock of the lane 0 capture register of link 0
# takes 3 ns more, beyond the link's skew and insertion limits.
set capture [get_cells -hierarchical {g_link[0].u_link_rx.lane_q[0]*}]
set clock_pin [get_pins -of_objects $capture -filter "is_register_clock == 1"]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set cell [get_property $driver instance]
foreach input [get_pins -of_objects $cell -filter "direction == input"] {
  set_assigned_delay -cell -from $input -to $driver 3.0
}
