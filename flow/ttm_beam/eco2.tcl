# ----------------------------------------------------------------
# eco2.tcl  Beam partition ECO: no discard counted during a clear
# ----------------------------------------------------------------

source flow/ttm_beam/settings.tcl
source scripts/eco_common.tcl
set eco $::env(ECO_BUILD)
file mkdir $eco/reports

read_timing {slow fast}
read_db $::env(ECO_BASE)/eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_wire_values
set_routing_layers -signal $signal_layers

proc eco_report {eco stage} {
  report_checks -path_delay max -group_path_count 3 -digits 3 > $eco/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 3 -digits 3 > $eco/reports/${stage}_hold.txt
  report_checks -path_delay max -to [get_pins {g_fifo*u_fifo.above_watermark$_DFF_PN0_/D}] -digits 3 \
    > $eco/reports/${stage}_watermark.txt
  report_checks -path_delay max -to [get_pins {u_tree.discard_count*/D u_tree.dropped_carry*/D}] \
    -group_path_count 6 -digits 3 > $eco/reports/${stage}_discard.txt
  report_checks -path_delay min -to [get_pins {u_tree.discard_count*/D u_tree.dropped_carry*/D}] \
    -group_path_count 6 -digits 3 >> $eco/reports/${stage}_discard.txt
  puts "$stage:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# ----------------------------------------------------------------
# Timing of the release 1.1 database
# ----------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/route_before.spef
read_spef $eco/route_before.spef
eco_report $eco before

# ----------------------------------------------------------------
# Discard count held at its carry during the clear
# ----------------------------------------------------------------
# While the 1.1 ECO's clear holds the channels empty, no discard of the
# cycle counts: discard_count takes the carry of earlier cycles and the
# carry goes to 0. The clear is the 1.1 ECO's OR of the BIST collar's
# entry registers, buffered once beside the counts.
global_route -start_incremental

set counts [eco_registers {{u_tree\.discard_count\[[0-2]\]\$_.*}}]
set carries [eco_registers {{u_tree\.dropped_carry\[[0-2]\]\$_.*}}]
set carry_nets [lmap register $carries {[$register findITerm Q] getNet}]

set xs {}
set ys {}
foreach register [concat $counts $carries] {
  lassign [eco_center $register] x y
  lappend xs $x
  lappend ys $y
}
set clear_net [eco_new_net eco2_discard_clear]
set clear_buffer [eco_cell sg13g2_buf_2 eco2_discard_clear_buf \
  [list A [eco_pin_net eco_bist_clear_or X] X $clear_net] \
  [expr {[tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2}] \
  [expr {[tcl::mathfunc::max {*}$ys] / 2 + [tcl::mathfunc::min {*}$ys] / 2}]]

# discard_count = clear ? carry : old D
set count_gates [eco_gate_inputs $counts sg13g2_mux2_1 A0 S X eco2_discard_count]
foreach gate $count_gates carry_net $carry_nets {
  [lindex $gate 2] connect $clear_net
  [[lindex $gate 1] findITerm A1] connect $carry_net
}

# dropped_carry = old D and not clear
set carry_gates [eco_gate_inputs $carries sg13g2_nor2b_1 B_N A Y eco2_discard_carry]
foreach gate $carry_gates {
  [lindex $gate 2] connect $clear_net
}

set new_insts [concat [list $clear_buffer] [lmap gate [concat $count_gates $carry_gates] {lindex $gate 1}]]
puts "ECO cells: [llength $new_insts]"
set removed [eco_place $new_insts $fill_cells 30 ECO2_FILLER_]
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
detailed_route -output_drc $eco/reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer
check_antennas -report_file $eco/reports/eco_antenna.rpt
check_placement

write_db $eco/eco.odb

# ----------------------------------------------------------------
# Extraction and timing after the change
# ----------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/route_typ.spef
read_spef $eco/route_typ.spef
eco_report $eco after
report_checks -path_delay max -through [get_pins {eco2_*/X eco2_*/Y}] -group_path_count 5 -digits 3 > $eco/reports/after_eco_paths.txt
report_checks -path_delay min -through [get_pins {eco2_*/X eco2_*/Y}] -group_path_count 5 -digits 3 >> $eco/reports/after_eco_paths.txt
report_design_area

write_def $eco/final.def
write_verilog $eco/final.v
