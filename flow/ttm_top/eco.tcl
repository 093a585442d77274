# ----------------------------------------------------------------
# eco.tcl  Chip ECO: output lanes cleared while the path is halted
# ----------------------------------------------------------------

source flow/ttm_top/settings.tcl
source scripts/eco_common.tcl
source tools/layout_hooks.tcl
set eco $::env(ECO_BUILD)
file mkdir $eco/reports

read_timing slow
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_wire_values
set_routing_layers -signal $signal_layers
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------
# Output registers cleared while the path is halted
# ----------------------------------------------------------------
# Each out_data register takes 0 while the serializer's halted register
# is set, so the lanes read 0 from the edge after the output path halts.
global_route -start_incremental

set registers [eco_registers {{u_serializer\.out_data\[[0-9]+\]\$_.*}}]
puts "ECO registers: [llength $registers]"
set halted_net [eco_pin_net {u_serializer.halted$_DFF_PP0_} Q]

# D = old D and not halted
set gates [eco_gate_inputs $registers sg13g2_nor2b_1 B_N A Y eco_halt_clear]
set buffers [eco_buffer_tree $halted_net [lmap gate $gates {lindex $gate 2}] sg13g2_buf_2 A X 8 eco_halt_clear]
puts "ECO cells: [llength $gates] gates, [llength $buffers] buffers"

set new_insts [concat [lmap gate $gates {lindex $gate 1}] $buffers]
set removed [eco_place $new_insts $fill_cells 30 ECO_FILLER_]
puts "ECO fill cells taken out: [llength $removed]"
global_connect

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
puts "ECO nets rerouted: [eco_reroute $touched]"
global_route -end_incremental
detailed_route -output_drc $eco/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_placement
set antennas [check_antennas -report_file $eco/reports/eco_antennas.txt]
puts "ECO: $antennas antenna violations"

write_db $eco/eco.odb
write_def $eco/final.def
write_verilog $eco/final.v

# ----------------------------------------------------------------
# Extraction and timing after the change
# ----------------------------------------------------------------
# The bond pads leave the nets, as in the release's final stage, since
# sign-off extracts the routed wires alone.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
  }
}
extract_for_timing $platform/rcx_patterns.rules
write_spef $eco/route_typ.spef
read_spef $eco/route_typ.spef
report_checks -path_delay max -group_path_count 3 -digits 3 > $eco/reports/after_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $eco/reports/after_hold.txt
report_checks -path_delay max -to [get_ports out_*] -digits 3 > $eco/reports/after_outputs.txt
report_checks -path_delay max -through [get_pins eco_halt_clear_gate_*/Y] -digits 3 > $eco/reports/after_eco_paths.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
