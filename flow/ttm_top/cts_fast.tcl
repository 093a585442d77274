# ----------------------------------------------------------------
# cts_fast.tcl  Chip hold repair at the fast corner
# ----------------------------------------------------------------

source flow/ttm_top/settings.tcl
read_timing fast
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------
# Timing repair, fast corner
# ----------------------------------------------------------------
# A session of one corner, so that out_fclk is timed as sign-off times
# it. Setup at the fast corner only needs a look; hold is repaired with
# scan_en freed, as at the slow corner.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------
# Reports, fast corner
# ----------------------------------------------------------------
source flow/ttm_top/reports.tcl
estimate_parasitics -placement
slack_table   cts fast $build/reports/cts_fast_slack.txt
clock_table   cts fast $build/reports/cts_fast_clocks.txt
capture_table cts fast $build/reports/cts_fast_capture.txt
lane_table    cts fast $build/reports/cts_fast_lanes.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $build/reports/cts_fast_hold.txt
foreach table {slack clocks capture lanes} {
  puts [read [open $build/reports/cts_fast_$table.txt]]
}
report_design_area

write_db $build/cts_fast.odb
