# ----------------------------------------------------------------
# finish.tcl  Beam partition extraction and final reports
# ----------------------------------------------------------------

source flow/ttm_beam/settings.tcl
read_timing {slow fast}
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef

report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $build/reports/finish_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/finish_hold.txt
report_wns
report_tns
report_wns -min
report_design_area
foreach net {VDD VSS} {
  analyze_power_grid -net $net -fed_at_ports -error_file $build/reports/finish_ir_$net.rpt
}

write_def $build/final.def
write_verilog $build/final.v
