# ----------------------------------------------------------------
# cts.tcl  Chip clock trees and slow-corner timing repair
# ----------------------------------------------------------------

source flow/ttm_top/settings.tcl
read_timing slow
read_db $build/placed.odb
read_sdc $func_sdc
read_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
file mkdir $build/reports

set block [ord::get_db_block]

# The pad cell on a port
proc pad_of {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad cell"
}

# ----------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------
# Leaf clusters of eight sinks at most, because the library's fanout
# limit binds clock nets too. The core tree runs from the north pad to
# the partitions' clock pins, the clock gates of the output FIFO and
# the top's registers; the partitions' own insertion, from their timing
# views, is taken into the balance. Each link clock gets its own small
# tree behind the clock wrapper's inverter, and rec_clk one over the
# output registers at their pads.
clock_tree_synthesis -sink_clustering_size 8 -max_skew $clock_max_skew -max_slew $clock_max_slew

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Output window
# ----------------------------------------------------------------
# The tree puts out_fclk's delay cell on a leaf beside the output
# registers. The window of plus or minus 1.0 ns leaves each pin about
# 0.1 ns either way at the slow corner, so every output way is built
# alike by hand: one kind of register, whose Q sees only two buffers
# beside it, one to the pad and one to the register's other loads. The
# cells and nets of these ways and of out_fclk are kept from repair,
# which would time them with a clock as data.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc add_cell {master name x y} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

set window_cells {}
set window_nets {}
set ports [list out_valid]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend ports "out_data\[$bit\]"
}
foreach port $ports {
  set c2p [[pad_of $port] findITerm c2p]
  set register [[driver_of [$c2p getNet]] getInst]
  set between {}
  while {![string match sg13g2_sdf* [[$register getMaster] getName]]} {
    lappend between $register
    set register [[driver_of [[$register findITerm A] getNet]] getInst]
  }
  $register swapMaster [[ord::get_db] findMaster $output_register]
  set data [[$register findITerm Q] getNet]
  set name [$register getName]
  lassign [$register getLocation] x y

  # The register's other loads move behind a buffer of their own
  $c2p disconnect
  set rest [odb::dbNet_create $block "${name}_rest"]
  foreach iterm [$data getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $rest
    }
  }
  set fanout [add_cell sg13g2_buf_1 "${name}_rest_buffer" $x $y]
  [$fanout findITerm A] connect $data
  [$fanout findITerm X] connect $rest

  set pad_net [odb::dbNet_create $block "${name}_pad"]
  set driver [add_cell $pad_driver "${name}_pad_buffer" $x $y]
  [$driver findITerm A] connect $data
  [$driver findITerm X] connect $pad_net
  $c2p connect $pad_net

  # Repeaters left without a load go
  foreach cell $between {
    set out [[$cell findITerm X] getNet]
    if {[llength [$out getITerms]] <= 1 && ![llength [$out getBTerms]]} {
      [$cell findITerm A] disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
    }
  }
  lappend window_cells $register $driver $fanout
  lappend window_nets $data $pad_net
}
foreach inst [$block getInsts] {
  if {[string match *u_forward_delay* [$inst getName]]} {
    lappend window_cells $inst
    lappend window_nets [[$inst findITerm X] getNet]
  }
}
global_connect
set_dont_touch [lmap cell $window_cells {get_cells [$cell getName]}]
set_dont_touch [lmap net $window_nets {get_nets [$net getName]}]
detailed_placement

# The port budgets now follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Timing repair, slow corner
# ----------------------------------------------------------------
# scan_en is freed here, so that the shift paths get hold repair; the
# sign-off modes hold it by case analysis. The fast corner is repaired
# in a session of its own (cts_fast.tcl), so that out_fclk, a clock
# that is also data, is timed with one corner loaded.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------
# Reports, slow corner
# ----------------------------------------------------------------
source flow/ttm_top/reports.tcl
estimate_parasitics -placement
slack_table   cts slow $build/reports/cts_slow_slack.txt
clock_table   cts slow $build/reports/cts_slow_clocks.txt
capture_table cts slow $build/reports/cts_slow_capture.txt
report_checks -path_delay max -group_path_count 3 -digits 3 > $build/reports/cts_slow_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $build/reports/cts_slow_hold.txt
foreach table {slack clocks capture} {
  puts [read [open $build/reports/cts_slow_$table.txt]]
}
report_design_area

write_db $build/cts.odb
