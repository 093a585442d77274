# ----------------------------------------------------------------
# place.tcl  Beam partition placement, scan chain and repair
# ----------------------------------------------------------------

source flow/ttm_beam/settings.tcl
read_timing slow
read_db $build/pdn.odb
read_sdc $func_sdc
read_wire_values
set_routing_layers -signal $signal_layers
file mkdir $build/reports

# ----------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------
# A halo and a hard blockage around every SRAM keep logic out of the rows
# there through placement and repair. The routing stage removes the
# blockages, so that decaps fill those rows for the Activ density.
set block [ord::get_db_block]
set halo  [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setHalo $halo $halo $halo $halo 0
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
      [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
  }
}

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------
global_placement -timing_driven -density $place_density

# Scan chain, stitched by location
source flow/ttm_beam/scan_stitch.tcl

# ----------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
# scan_en is held by case analysis in this mode, yet it reaches every
# flip-flop and needs its tree.
repair_design -case_ports
detailed_placement
check_placement

# ----------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -path_group core_clk -group_path_count 30 -format end \
  > $build/reports/place_endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {slew cap fanout input_pins} \
  -digits 3 > $build/reports/place_paths.txt
report_checks -path_delay max -path_group asynchronous -group_path_count 3 -digits 3 > $build/reports/place_reset.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_limits.txt
report_wns
report_tns
report_design_area

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

# Congestion, from a global route of this placement (not kept)
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt
