# ----------------------------------------------------------------
# place.tcl  Placement of the chip's own cells
# ----------------------------------------------------------------

source flow/ttm_top/settings.tcl
read_timing slow
read_db $build/pdn.odb
read_sdc $func_sdc
read_wire_values

set_dont_use $dont_use
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------
# Pad neighbourhoods
# ----------------------------------------------------------------

# The pad whose outside pin carries the port
proc pad_of_port {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad cell"
}

# Cells from a pad's inside pin up to and including the first registers,
# following the data forward (into the chip) or backward (out of it).
proc cells_beside_pad {pad pin direction registers} {
  set found {}
  set nets [list [[$pad findITerm $pin] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$wanted || [string match PAD* [[$inst getMaster] getType]] || $inst in $found} {
          continue
        }
        lappend found $inst
        if {[dict exists $registers [$inst getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$onward && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# A fence in the strip in front of a pad, as wide as the pad and 20 um deep
proc fence_at_pad {block pad cells core die} {
  set depth [ord::microns_to_dbu 20]
  set box [$pad getBBox]
  # The pad's edge is the side of the die nearest to it
  set gaps [list \
    [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
    [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  if {$side == 0} {
    set area [list [$core xMin] [$box yMin] [expr {[$core xMin] + $depth}] [$box yMax]]
  } elseif {$side == 1} {
    set area [list [expr {[$core xMax] - $depth}] [$box yMin] [$core xMax] [$box yMax]]
  } elseif {$side == 2} {
    set area [list [$box xMin] [$core yMin] [$box xMax] [expr {[$core yMin] + $depth}]]
  } else {
    set area [list [$box xMin] [expr {[$core yMax] - $depth}] [$box xMax] [$core yMax]]
  }
  set name "fence_[$pad getName]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$area
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
}

set registers {}
foreach register [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $register] getName] 1
}

# Each lane's evening gates and capture register sit within about 100 um
# of its pad, so the lanes of a link see matched wires.
set fenced 0
set beside {}
foreach link {0 1 2 3} {
  set lanes [list fe_valid$link]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend lanes "fe_lane$link\[$bit\]"
  }
  foreach port $lanes {
    set pad [pad_of_port $block $port]
    set cells [cells_beside_pad $pad p2c forward $registers]
    set captures 0
    foreach cell $cells {
      incr captures [dict exists $registers [$cell getName]]
    }
    if {!$captures} {
      error "lane $port reaches no capture register"
    }
    fence_at_pad $block $pad $cells $core $die
    incr fenced [llength $cells]
    lappend beside [list $port $pad p2c [lmap cell $cells {$cell getName}]]
  }
}

# Each output register, and the delay cells of out_fclk, sit at their pad
set outputs {out_valid out_fclk}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend outputs "out_data\[$bit\]"
}
foreach port $outputs {
  set pad [pad_of_port $block $port]
  set cells [cells_beside_pad $pad c2p backward $registers]
  if {![llength $cells]} {
    error "output $port has no driver beside its pad"
  }
  fence_at_pad $block $pad $cells $core $die
  incr fenced [llength $cells]
  lappend beside [list $port $pad c2p [lmap cell $cells {$cell getName}]]
}
puts "place: $fenced cells fenced in front of their pads"

# ----------------------------------------------------------------
# Lane evening and matching cells
# ----------------------------------------------------------------
# Repair takes these delay cells for buffers: it removed the evening
# cells, so the pad drove the AND gate alone, and resized the matching
# cells. They and all their nets are kept from every repair from here
# on. The clock tree stage picks the matching cells' kind.
set lane_cells {}
set lane_nets {}
foreach inst [$block getInsts] {
  if {[regexp $lane_delay_cells [plain_name $inst]]} {
    lappend lane_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend lane_nets [$net getName]
      }
    }
  }
}
if {[llength $lane_cells] != 36 * 3} {
  error "found [llength $lane_cells] lane evening and matching cells, not [expr {36 * 3}]"
}
set_dont_touch [get_cells $lane_cells]
set_dont_touch [get_nets [lsort -unique $lane_nets]]
puts "place: [llength $lane_cells] lane cells and [llength [lsort -unique $lane_nets]] nets kept from repair"

# ----------------------------------------------------------------
# Channels
# ----------------------------------------------------------------

# The centre channel carries the record ports and the core clock trunk,
# and the gap between the rows only supply and buses. Keeping them sparse
# leaves room for the repeaters of those long nets.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ttm_beam"} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc edge {which boxes index} {
  return [ord::dbu_to_microns [tcl::mathfunc::$which {*}[lmap box $boxes {lindex $box $index}]]]
}
create_blockage -soft \
  -region [list [edge min $boxes 2] [edge min $boxes 1] [edge max $boxes 0] [edge max $boxes 3]]
create_blockage -soft \
  -region [list [edge min $boxes 0] [edge min $boxes 3] [edge max $boxes 2] [edge max $boxes 1]]

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

global_placement -timing_driven -density $place_density

# Scan chains, stitched by location
source flow/ttm_top/scan_stitch.tcl
detailed_placement

# Repeaters for the long nets land over the partitions at first, and the
# second legalization moves them to the nearest rows. scan_en is held by
# case analysis in this mode, yet it reaches every flip-flop and needs
# its tree. Sign-off extracts 12% more capacitance at the slow corner
# than the flow's estimate, so slew and load keep a 20% margin.
estimate_parasitics -placement
repair_design -case_ports -slew_margin $design_margin -cap_margin $design_margin
detailed_placement
check_placement

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v

# ----------------------------------------------------------------
# Reports, slow corner
# ----------------------------------------------------------------

file mkdir $build/reports
estimate_parasitics -placement

# Cells beside their pads: the longest way from a pad's inside pin to one
# of its fenced cells that placement kept
set far [open $build/reports/place_pads.txt w]
foreach entry $beside {
  lassign $entry port pad pin cells
  set pin_box [[$pad findITerm $pin] getBBox]
  set longest 0
  foreach name $cells {
    set cell [$block findInst $name]
    if {$cell ne "NULL"} {
      set box [$cell getBBox]
      set way [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
      set longest [expr {max($longest, $way)}]
    }
  }
  puts $far [format "%-14s %8.1f um" $port [ord::dbu_to_microns $longest]]
}
close $far

# Worst and total negative setup slack of each path group. Clocks are
# ideal before the tree, so the out_fclk group counts the output pad's
# delay on the data side only and is judged once the clocks propagate.
proc group_slack {group} {
  set worst ""
  set total 0.0
  with_output_to_variable text {
    report_checks -path_delay max -path_group [list $group] -group_path_count 100000 \
      -endpoint_path_count 1 -format end -digits 3
  }
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  return [list $worst $total]
}

set summary [open $build/reports/place_timing.txt w]
foreach group [list {*}[lmap clock [all_clocks] {get_name $clock}] asynchronous {path delay}] {
  lassign [group_slack $group] worst total
  puts $summary [format "%-13s WNS %8s ns  TNS %10.3f ns" $group $worst $total]
}
close $summary
puts [read [open $build/reports/place_timing.txt]]

# Congestion, by a trial route of a copy
set routable [check_routability -allow_congestion -report_file $build/reports/place_congestion.rpt]
puts "place: [expr {$routable ? {routes clean} : {congested, see place_congestion.rpt}}]"

report_checks -path_delay max -group_path_count 5 -digits 3 > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/place_hold.txt
report_design_area
report_tns
report_wns
