# ----------------------------------------------------------------
# route.tcl  Beam partition global and detailed routing
# ----------------------------------------------------------------

source flow/ttm_beam/settings.tcl
read_timing {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {$reset_arrival ne ""} {
  set_input_delay {*}[at_mean_arrival core_clk] -max $reset_arrival [get_ports rst_n]
}
if {$scan_arrival ne ""} {
  set_input_delay {*}[at_mean_arrival core_clk] -max $scan_arrival [get_ports scan_in]
}
# Free for hold repair of the shift paths, as in the clock tree stage
unset_case_analysis [get_ports scan_en]
read_wire_values
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------
# Metal2 is kept light, since crowding it slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/reports/route_congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------
# The SRAM blockages come off here, so that the rows in the halos take
# fill too.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Decaps take every gap of four sites or more, and the narrow fillers
# what is left, in one pass that fills from the widest cell down. They
# go in before detailed routing, because decaps added to a routed block
# break the Metal1 spacing rule (M1.b).
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer
check_placement

write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v
