# ----------------------------------------------------------------
# eco.tcl  Beam partition ECO: channel state cleared during BIST
# ----------------------------------------------------------------

source flow/ttm_beam/settings.tcl
source scripts/eco_common.tcl
set eco $::env(ECO_BUILD)
file mkdir $eco/reports

read_timing {slow fast}
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_wire_values
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------
# Timing of the release database
# ----------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 3 -digits 3 > $eco/reports/before_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $eco/reports/before_hold.txt
report_checks -path_delay max -to [get_pins {g_fifo*u_fifo.above_watermark$_DFF_PN0_/D}] -digits 3 \
  > $eco/reports/before_watermark.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------
# Registers cleared while the SRAMs are out of functional use
# ----------------------------------------------------------------
# The channel FIFOs' pointers, level and epoch counts, the prefetch
# entry counts and the node buffer counts go to 0 while the BIST collar
# holds func_allow low, so that the words queued at a BIST start are
# discarded and every FIFO is empty when bist_en falls.
global_route -start_incremental

set registers [eco_registers {
  {g_fifo\[[0-3]\]\.u_fifo\.(write_pointer|read_pointer|level|before_latest|before_older)\[[0-9]+\]\$_.*}
  {u_tree\.g_channel\[[0-3]\]\.u_prefetch\.count\[[01]\]\$_.*}
  {u_tree\.g_leaf\[[01]\]\.u_node\.count\[[01]\]\$_.*}
  {u_tree\.u_root\.count\[[01]\]\$_.*}
}]
puts "ECO registers: [llength $registers]"

# The clear is the OR of the collar's three entry registers, whose NOR
# is func_allow.
set collar_nets [list \
  [eco_pin_net {u_bist.enable_q$_DFF_PN0_} Q] \
  [eco_pin_net {u_bist.bist_mode$_DFF_PN0_} Q] \
  [eco_pin_net {u_bist.enable_last$_DFF_PN0_} Q]]
set clear_net [eco_new_net eco_bist_clear]
lassign [eco_center [[ord::get_db_block] findInst {u_bist.bist_mode$_DFF_PN0_}]] x y
set clear_gate [eco_cell sg13g2_or3_2 eco_bist_clear_or \
  [list A [lindex $collar_nets 0] B [lindex $collar_nets 1] C [lindex $collar_nets 2] X $clear_net] $x $y]

# D = old D and not clear
set gates [eco_gate_inputs $registers sg13g2_nor2b_1 B_N A Y eco_bist_clear]
set buffers [eco_buffer_tree $clear_net [lmap gate $gates {lindex $gate 2}] sg13g2_buf_2 A X 8 eco_bist_clear]
puts "ECO cells: [llength $gates] gates, [llength $buffers] buffers, 1 OR"

set new_insts [concat [list $clear_gate] [lmap gate $gates {lindex $gate 1}] $buffers]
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
report_checks -path_delay max -group_path_count 3 -digits 3 > $eco/reports/after_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $eco/reports/after_hold.txt
report_checks -path_delay max -to [get_pins {g_fifo*u_fifo.above_watermark$_DFF_PN0_/D}] -digits 3 \
  > $eco/reports/after_watermark.txt
report_checks -path_delay max -through [get_pins eco_bist_clear_gate_*/Y] -digits 3 > $eco/reports/after_eco_paths.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_def $eco/final.def
write_verilog $eco/final.v
