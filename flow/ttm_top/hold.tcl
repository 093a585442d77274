# ----------------------------------------------------------------
# hold.tcl  Chip hold repair at the fast corner after routing
# ----------------------------------------------------------------

source flow/ttm_top/settings.tcl
source scripts/eco_common.tcl
source tools/layout_hooks.tcl
file mkdir $build/reports

read_timing fast
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
# The shift paths are timed too, as sign-off times them in both modes
unset_case_analysis [get_ports scan_en]
read_wire_values
set_routing_layers -signal $signal_layers
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Parasitics at minimum RC
# ----------------------------------------------------------------
# Hold is repaired before routing from estimates, and sign-off times it
# on the routed wires with the capacitance scaled by 0.88. The routed
# chip is extracted here, without the bond pads as in the final stage,
# and read with that scaling.
proc min_rc_parasitics {path} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
      foreach iterm [$inst getITerms] {
        lappend pads $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  extract_for_timing $::platform/rcx_patterns.rules
  write_spef $path.nominal
  set source [open $path.nominal]
  set text [read $source]
  close $source
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $::hold_rc_scale PF\n" text]} {
    error "hold: no *C_UNIT 1 PF line in $path.nominal"
  }
  set target [open $path w]
  puts -nonewline $target $text
  close $target
  read_spef $path
  foreach {iterm net} $pads {
    $iterm connect $net
  }
}
min_rc_parasitics $build/hold_before.spef
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/hold_before.txt

# ----------------------------------------------------------------
# Delay cells on the short paths
# ----------------------------------------------------------------
# A scan data input below the margin gets a delay cell of its own ahead
# of it. Its setup is timed in shift only, with several ns to spare, so
# the cell costs nothing there. Other endpoints below the margin are
# reported and left to the repair before routing.
global_route -start_incremental
set ends [find_timing_paths -path_delay min -slack_max $hold_eco_margin -group_path_count 10000 -endpoint_path_count 1]
set new_insts {}
set touched {}
set others 0
set index 0
foreach end $ends {
  set pin [$end pin]
  set name [get_full_name $pin]
  if {![string match */SCD $name]} {
    incr others
    puts [format "hold: %-60s %7.3f ns, not a scan input, left" $name [expr {[$end slack] * 1e9}]]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm SCD]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  set delayed [eco_new_net "hold_eco_net_$index"]
  $iterm disconnect
  $iterm connect $delayed
  lappend new_insts [eco_cell $hold_eco_cell "hold_eco_$index" [list A $net X $delayed] $x $y]
  lappend touched $net $delayed
  puts [format "hold: %-60s %7.3f ns, delay cell hold_eco_%d" $name [expr {[$end slack] * 1e9}] $index]
  incr index
}
puts "hold: $index delay cells, $others other endpoints below $hold_eco_margin ns"

# ----------------------------------------------------------------
# Placement and routing of the new cells
# ----------------------------------------------------------------
if {[llength $new_insts]} {
  eco_place $new_insts $fill_cells 6 HOLD_FILLER_
  global_connect
}
puts "hold: nets rerouted [eco_reroute [lsort -unique $touched]]"
global_route -end_incremental
detailed_route -output_drc $build/reports/hold_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_placement

write_db $build/hold.odb

# ----------------------------------------------------------------
# Hold after the change
# ----------------------------------------------------------------
min_rc_parasitics $build/hold_after.spef
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/hold_after.txt
report_worst_slack -min -digits 3
