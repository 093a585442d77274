# ----------------------------------------------------------------
# cts.tcl  Beam partition clock tree and timing repair
# ----------------------------------------------------------------

source flow/ttm_beam/settings.tcl
read_timing {slow fast}
read_db $build/place.odb
read_sdc $func_sdc
read_wire_values
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# Leaf clusters of eight sinks at most, because the library's fanout
# limit binds clock nets too. The skew bound keeps the port registers
# near the mean arrival that the port budgets count from.
clock_tree_synthesis -sink_clustering_size 8 -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# The port budgets now follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {$reset_arrival ne ""} {
  set_input_delay {*}[at_mean_arrival core_clk] -max $reset_arrival [get_ports rst_n]
}
if {$scan_arrival ne ""} {
  set_input_delay {*}[at_mean_arrival core_clk] -max $scan_arrival [get_ports scan_in]
}

# ----------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------
# scan_en is freed here, so that the shift paths get hold repair; the
# sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------
# Reports at the slow and fast corners
# ----------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -path_group core_clk -group_path_count 20 -format end > $build/reports/cts_endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {slew cap fanout input_pins} -digits 3 \
  > $build/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/cts_hold.txt
report_clock_skew > $build/reports/cts_skew.txt
report_wns
report_tns
report_wns -min
report_design_area

write_db $build/cts.odb
