# ----------------------------------------------------------------
# floorplan.tcl  Beam partition core, SRAM strips and pins
# ----------------------------------------------------------------

source flow/ttm_beam/settings.tcl
read_physical
read_timing slow
read_verilog $build/synth.v
link_design $design
read_sdc $func_sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {name} {
  set master [$::db findMaster $name]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# ----------------------------------------------------------------
# Core area
# ----------------------------------------------------------------
# The core is sized for the placed partition at the target, not for
# this netlist. The scan swap adds the twins' extra area, and the
# clock tree and repair then add their share:
#   cells  = (netlist cells + scan) x (1 + growth)
#   core   = (cells + SRAMs) / utilization
# For the first full netlist: (284,600 + 47,800) x 1.08 = 359,000 um2,
# plus 647,900 um2 of SRAMs, over 0.56 gives 1.80 mm2. The width holds
# two channel FIFOs side by side with their halos between them, and
# the height follows from the area (1451.04 x 1239.84 um).
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area [$master getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set scan_area 0.0
set flops 0
foreach {plain scan} $scan_twins {
  set count [llength [get_cells -quiet -filter "ref_name == $plain" *]]
  incr flops $count
  set scan_area [expr {$scan_area + $count * ([master_area $scan] - [master_area $plain])}]
}

set placed_cells [expr {($cell_area + $scan_area) * (1.0 + $tree_and_repair_growth)}]
set core_area    [expr {($placed_cells + $macro_area) / $target_utilization}]

set fifo [$db findMaster $fifo_sram]
set fifo_width  [expr {double([$fifo getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo getHeight]) / $dbu}]
set cal_height [expr {double([[$db findMaster $cal_sram] getHeight]) / $dbu}]

# The height is a whole number of row pairs, so that the middle of an
# edge lies on a track and on the mirror axis of an MX copy.
set core_width  [expr {ceil((2 * $fifo_width + 2 * $macro_halo) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]

puts [format "Core derivation: cells %.0f um2, %d flip-flops, scan %+.0f um2, placed cells %.0f um2" \
  $cell_area $flops $scan_area $placed_cells]
puts [format "Core derivation: SRAMs %.0f um2, core %.0f um2 at %.0f%%, %.2f x %.2f um" \
  $macro_area $core_area [expr {100 * $target_utilization}] $core_width $core_height]

# A margin of two sites and one row keeps the edge rails and the SRAMs'
# straps inside the die and off its edge.
set margin_x [expr {2 * $site_width}]
set margin_y $row_height
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# Tracks on the cells' grid for Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------
# Channel FIFOs in two strips flush with the north and south edges,
# their pins (on the lower edge of an unflipped macro) facing the logic
# band. Channels 0 and 1 share the north strip and a merge node,
# channels 2 and 3 the south strip.
set fifos [lsort -dictionary [full_names [get_cells -filter "ref_name == $fifo_sram" *]]]
set west_x  $margin_x
set east_x  [expr {$margin_x + $core_width - $fifo_width}]
set north_y [expr {$margin_y + $core_height - $fifo_height}]
set south_y $margin_y
set fifo_places [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y R0] \
  [list $west_x $south_y MX] \
  [list $east_x $south_y MX]]
foreach name $fifos place $fifo_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# The calibration SRAM stands behind the word pins, one halo in from the
# west edge and in the middle of the band, pins facing south.
set cal_x [expr {$margin_x + $macro_halo}]
set cal_y [expr {$margin_y + round(($core_height - $cal_height) / 2.0 / $row_height) * $row_height}]
foreach name [full_names [get_cells -filter "ref_name == $cal_sram" *]] {
  place_macro -macro_name $name -location [list $cal_x $cal_y] -orientation R0 -exact
}

# Rows run into the halos and stop short of the SRAMs themselves. The
# halos and their blockages are set in placement, after the grid, which
# refuses rows inside a macro's halo.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $row_clearance -halo_width_y $row_clearance

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------
# Pins lie on Metal3 on the west and east edges, within the logic band.
# The clock pin sits in the middle of the east edge, which every copy
# keeps in place whether mirrored or not, so the top aligns on it.
set pin_pitch  [expr {4 * 0.42}]
set group_gap  [expr {12 * 0.42}]
set band_low   [expr {$margin_y + $fifo_height + $macro_halo}]
set band_high  [expr {$margin_y + $core_height - $fifo_height - $macro_halo}]
set middle     [expr {$die_height / 2.0}]

proc edge_ports {edge} {
  set ports {}
  foreach {group side patterns} $::port_groups {
    if {$side ne $edge || $group eq "clock"} continue
    set members {}
    foreach pattern $patterns {
      lappend members {*}[lsort -dictionary -decreasing [full_names [get_ports $pattern]]]
    }
    lappend ports $members
  }
  return $ports
}

proc stack_height {groups} {
  set count 0
  foreach members $groups {
    incr count [llength $members]
  }
  expr {$count * $::pin_pitch + ([llength $groups] - 1) * $::group_gap}
}

# Places groups of ports downwards from y, on tracks, at one x.
proc place_stack {groups x y} {
  foreach members $groups {
    foreach port $members {
      set track [expr {round($y / 0.42) * 0.42}]
      place_pin -pin_name $port -layer Metal3 -location [list $x $track] -force_to_die_boundary
      set y [expr {$y - $::pin_pitch}]
    }
    set y [expr {$y - $::group_gap + $::pin_pitch}]
  }
}

# West: identity, words, registers and BIST, centred in the band
set west [edge_ports west]
set top [expr {($band_low + $band_high + [stack_height $west]) / 2.0}]
if {[stack_height $west] > $band_high - $band_low} {
  error "the west pins need [stack_height $west] um and the band has [expr {$band_high - $band_low}] um"
}
place_stack $west 0.0 $top

# East: the clock in the middle, records and reset above it, test below
place_pin -pin_name core_clk -layer Metal3 -location [list $die_width $middle] \
  -force_to_die_boundary
set east [edge_ports east]
set above [lrange $east 0 end-1]
set below [lrange $east end end]
place_stack $above $die_width [expr {$middle + [stack_height $above] + $group_gap}]
place_stack $below $die_width [expr {$middle - $group_gap}]

write_db $build/floorplan.odb
