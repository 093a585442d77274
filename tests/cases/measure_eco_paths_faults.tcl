# ----------------------------------------------------------------
# measure_eco_paths_faults.tcl  No timed path into the missed groups
# ----------------------------------------------------------------

# The missed-group registers' inputs are taken out of timing, so that
# group has no path to measure and must not be reported as a figure.
set_false_path -to [get_pins {u_shot_unit.missed_group_event*/D}]
