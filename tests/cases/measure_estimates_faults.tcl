# ----------------------------------------------------------------
# measure_estimates_faults.tcl  No timed path through the top's pair 0
# ----------------------------------------------------------------

# Paths into the port buffers of beams 0 and 1 are taken out of timing,
# so the node loop of the top's pair 0 has no path left to measure and
# must not be reported as a figure.
set_false_path -to [get_cells -hierarchical {u_top_merge.g_port[0]* u_top_merge.g_port[1]*}]
