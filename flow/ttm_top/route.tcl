# ----------------------------------------------------------------
# route.tcl  Chip antenna diodes, global and detailed routing
# ----------------------------------------------------------------

source flow/ttm_top/settings.tcl
read_timing slow
read_db $build/cts_fast.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
# Free for hold repair of the shift paths, as in the clock tree stage
unset_case_analysis [get_ports scan_en]
read_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
file mkdir $build/reports

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Antenna diodes at the partitions
# ----------------------------------------------------------------
# The partitions' abstract has no antenna values, so a net across
# their edge can break the rule in the GDS while the router's check
# passes. Every partition input gets a diode beside its pin, and every
# gate that a partition drives gets one beside its input.
set diode_master [$db findMaster sg13g2_antennanp]
set step [ord::microns_to_dbu 3]
set diodes 0

proc add_diode {net x y} {
  set name "antenna_diode_$::diodes"
  incr ::diodes
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach beam [$block getInsts] {
  if {[[$beam getMaster] getName] ne "ttm_beam"} {
    continue
  }
  set edge [$beam getBBox]
  foreach iterm [$beam getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Just outside the partition's edge, facing the pin
      set pin [$iterm getBBox]
      set x [$pin xCenter]
      set y [$pin yCenter]
      set gaps [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] \
        [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
      switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$edge xMin] - $step}] }
        1 { set x [expr {[$edge xMax] + $step}] }
        2 { set y [expr {[$edge yMin] - $step}] }
        3 { set y [expr {[$edge yMax] + $step}] }
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $beam} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "route: $diodes antenna diodes at the partitions"
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------
# Global route and repair, slow corner
# ----------------------------------------------------------------
# A partition's scan output leaves the block's centre for a pad on the
# north edge, 1.9 mm away, and in func mode its budget is only what the
# partition's own 1.7 ns and the pad's 4.5 ns leave. These nets and their
# repeaters keep to the upper layers.
source tools/layout_hooks.tcl
set scan_outputs {}
foreach beam [$block getInsts] {
  if {[[$beam getMaster] getName] ne "ttm_beam"} {
    continue
  }
  set net [[$beam findITerm scan_out] getNet]
  while {$net ne "NULL"} {
    lappend scan_outputs [$net getName]
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
}
route_on_upper_layers $scan_outputs Metal4-TopMetal1
puts "route: [llength $scan_outputs] nets of the partitions' scan outputs on Metal4 to TopMetal1"

# Metal2 is kept light, since crowding it slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $build/reports/route_congestion.rpt

# The clock tree's cells are locked, so that legalizing the repair's
# cells moves none of them. A moved root buffer is routed again through
# the crowded centre channel: the core clock's root then went round the
# west column, 4.9 mm, and came 0.5 ns later at every register.
set locked 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal] && [$cell getPlacementStatus] eq "PLACED"} {
        $cell setPlacementStatus LOCKED
        incr locked
      }
    }
  }
}
puts "route: $locked clock tree cells locked"

# Setup is repaired twice. The first repair goes by the worst ends, the
# partitions' scan outputs, whose budget is met in the partition's own
# flow; they then stay out of the second, which would otherwise stop
# short of the top's own paths. Its wider margin covers the global
# route's optimism against extraction, about 0.15 ns on the merge paths.
set partition_scan_outputs [get_ports [lmap chain $partition_chains {string cat scan_out\[ $chain \]}]]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
set_false_path -setup -to $partition_scan_outputs
repair_timing -setup -setup_margin $route_setup_margin
unset_path_exceptions -setup -to $partition_scan_outputs
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Legalizing the repair's cells in the crowded gap between the rows once
# pushed a register 415 um from its leaf buffer, whose weak driver then
# gave that clock pin 175 ps of slew at the typical corner, against
# 150 ps. A leaf buffer that reaches that far takes a stronger kind, and
# is legalized again.
set leaf_reach 120
set stronger 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_buf_2"} {
    continue
  }
  lassign [$driver getLocation] x0 y0
  set reach 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  if {[ord::dbu_to_microns $reach] > $leaf_reach} {
    $driver setPlacementStatus PLACED
    $driver swapMaster [$db findMaster sg13g2_buf_8]
    incr stronger
  }
}
puts "route: $stronger clock leaf buffers reaching over $leaf_reach um made sg13g2_buf_8"
detailed_placement
global_route -end_incremental
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 3 \
  > $build/reports/route_global_setup.txt

repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------
# Decaps take the free row space before fillers do, widest first. They
# add Activ, which the chip's density rule lacks, and charge the supply
# near the cells. Placed ahead of detailed routing, they keep Metal1
# clean (M1.b); only gaps under four sites get fillers.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_placement
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
puts "route: $antennas antenna violations"

write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v
