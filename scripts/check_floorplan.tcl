# ----------------------------------------------------------------
# check_floorplan.tcl  Placed beam held to floorplan and scan targets
# ----------------------------------------------------------------

source flow/ttm_beam/settings.tcl
read_timing slow

# ----------------------------------------------------------------
# Targets of the plan
# ----------------------------------------------------------------
set plan_utilization 0.56
# The clock tree and timing repair still add to the placed cells (0.6
# points in the first full run, several where the clock is missed), so
# a placed design may lie this far under the target.
set placed_allowance 0.07
set plan_top_layer   Metal5
set plan_supply_layer TopMetal1
set plan_chains      1
set plan_least_halo  20.0
# Mean step between chained flip-flops; a chain stitched by netlist
# order rather than by place is several times longer.
set plan_chain_step  60.0
set plan_sides {
  west {in_word* in_valid in_shot* cfg_* bist_* beam_id*}
  east {core_clk rst_n rec_* test_mode scan_en scan_in scan_out}
}

# ----------------------------------------------------------------
# Design, constraints and seeded faults
# ----------------------------------------------------------------
# CHECK_DB names a placed database; a DEF would lose the core area.
# CHECK_FAULTS may name a file that seeds faults into it and lists them
# in expected_failures.
read_db $::env(CHECK_DB)

# A query that matches nothing is recorded while the constraints are read.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $func_sdc
set expected_failures {}
if {[info exists ::env(CHECK_FAULTS)]} {
  source $::env(CHECK_FAULTS)
}

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failed {}

proc verdict {item ok text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    lappend ::failed $item
  }
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$used / $core_area}]
verdict utilization [expr {$utilization <= $plan_utilization && $utilization >= $plan_utilization - $placed_allowance}] \
  [format "placed %.1f%%, target %.0f%% after the clock tree and repair" [expr {100 * $utilization}] [expr {100 * $plan_utilization}]]
verdict utilization [expr {abs($target_utilization - $plan_utilization) < 1e-6}] \
  [format "the floorplan sizes the core for %.0f%%" [expr {100 * $target_utilization}]]

# ----------------------------------------------------------------
# Macros: legal, oriented, with keep-outs
# ----------------------------------------------------------------
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [[$inst getBBox] getBox]
  lassign [$inst getLocation] x y
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set overlaps {}
  foreach other $macros {
    if {$other ne $inst && [$box overlaps [[$other getBBox] getBox]]} {
      lappend overlaps [$other getName]
    }
  }
  verdict macro_legal [expr {$inside && $on_grid && $fixed && ![llength $overlaps]}] \
    "$name inside the die $inside, on the grid $on_grid, fixed $fixed, overlapping {$overlaps}"

  set halo [$inst getHalo]
  set least 0.0
  if {$halo ne "NULL"} {
    set least [microns [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
  }
  verdict keepouts [expr {$least >= $plan_least_halo && $least >= $macro_halo}] \
    [format "%s has a halo of %.1f um" $name $least]
}

# No standard cell within a halo
foreach inst $macros {
  set box [[$inst getBBox] getBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach cell $cells {
    if {[$cell isPlaced] && [[[$cell getBBox] getBox] overlaps $keepout]} {
      lappend intruders [$cell getName]
    }
  }
  verdict keepouts [expr {![llength $intruders]}] \
    "[$inst getName]: [llength $intruders] cells within the keep-out [lrange $intruders 0 4]"
}

# Channel FIFOs: two flush with the north edge in R0, two flush with the
# south edge in MX, so that their pins (lower edge of the unflipped
# macro) face the logic band. The calibration SRAM stands by the west
# edge, its pins facing the band.
set north 0
set south 0
foreach inst $macros {
  set name [$inst getName]
  set box [[$inst getBBox] getBox]
  set orient [$inst getOrient]
  if {[[$inst getMaster] getName] eq $fifo_sram} {
    if {[$box yMax] == [$core yMax] && $orient eq "R0"} {
      incr north
    } elseif {[$box yMin] == [$core yMin] && $orient eq "MX"} {
      incr south
    } else {
      verdict orientation 0 "$name is $orient and touches neither strip edge as planned"
    }
  } else {
    set by_west [expr {[microns [expr {[$box xMin] - [$core xMin]}]] <= 2 * $macro_halo}]
    set facing [expr {$orient in {R0 MX} && [$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]}]
    verdict orientation [expr {$by_west && $facing}] "$name is $orient, by the west edge $by_west"
  }
}
verdict orientation [expr {$north == 2 && $south == 2}] "$north FIFOs in the north strip in R0, $south in the south strip in MX"

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set top_level [[$tech findLayer $plan_top_layer] getRoutingLevel]
set sides {}
foreach {side patterns} $plan_sides {
  foreach pattern $patterns {
    foreach port [checked_get_ports -quiet $pattern] {
      dict set sides [get_full_name $port] $side
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $sides $name]} {
    verdict pin_sides 0 "$name belongs to no interface of the plan"
    continue
  }
  set side [dict get $sides $name]
  set box [$bterm getBBox]
  set on_side [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
  set level 0
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set level [expr {max($level, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
  if {!$on_side || $level > $top_level || $level == 0} {
    verdict pin_sides 0 "$name is not on the $side edge or lies above $plan_top_layer"
  }
}
set clock [[$block findBTerm core_clk] getBBox]
verdict pin_sides [expr {![llength [lsearch -all $failed pin_sides]]}] "every port on its edge and layer"
verdict pin_sides [expr {abs(([$clock yMin] + [$clock yMax]) / 2 - $middle) <= 1}] \
  [format "core_clk at %.2f um, the middle of the east edge is %.2f um" [microns [expr {([$clock yMin] + [$clock yMax]) / 2}]] [microns $middle]]

# ----------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
verdict layers [expr {[$highest getName] eq $plan_top_layer && $top_signal_layer eq $plan_top_layer}] \
  "signal routing up to [$highest getName], the flow sets $signal_layers"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict layers [expr {$supply_layers eq $plan_supply_layer && $supply_pin_layer eq $plan_supply_layer}] \
  "supply pins on {$supply_layers}"

# ----------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------
# Follows each net through buffers and inverters to the scan data pins
# and scan_out that it reaches.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out"} {
      lappend found scan_out
    }
  }
  return $found
}

set scan_cells {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_cells $inst
  }
}
set plain_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*" *]]
verdict chains [expr {$plain_flops == 0}] "$plain_flops flip-flops left without scan"

set chains 0
foreach port [checked_get_ports -quiet scan_in*] {
  incr chains
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set length 0
  set step 0.0
  set previous ""
  set ended 0
  while {1} {
    set next [scan_loads $net]
    if {$next eq "scan_out"} {
      set ended 1
      break
    }
    if {[llength $next] != 1 || [info exists visited($next)]} {
      verdict chains 0 "[get_full_name $port] forks or loops after $length flip-flops: [llength $next] loads"
      break
    }
    set visited($next) 1
    incr length
    lassign [$next getLocation] x y
    if {$previous ne ""} {
      set step [expr {$step + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      verdict chains 0 "[$next getName] drives no scan data"
      break
    }
  }
  set mean [expr {$length > 1 ? [microns $step] / ($length - 1) : 0.0}]
  verdict chains [expr {$ended && $length == [llength $scan_cells]}] \
    "[get_full_name $port] to scan_out through $length of [llength $scan_cells] scan flip-flops"
  verdict chains [expr {$mean <= $plan_chain_step}] [format "mean step between chained flip-flops %.1f um" $mean]
}
verdict chains [expr {$chains == $plan_chains && $scan_chains == $plan_chains}] "$chains chains"

# Every scan enable comes from scan_en, through buffers and an even
# number of inverters
proc enable_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName] -> kind]} {
      return {}
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}
set enabled 0
foreach inst $scan_cells {
  lassign [enable_source [[$inst findITerm SCE] getNet]] source inversions
  if {$source eq "scan_en" && $inversions % 2 == 0} {
    incr enabled
  }
}
verdict chains [expr {$enabled == [llength $scan_cells]}] "$enabled of [llength $scan_cells] scan enables on scan_en"

# ----------------------------------------------------------------
# Timing set-up
# ----------------------------------------------------------------
verdict constraints [expr {![llength $unmatched]}] "queries that match nothing: {$unmatched}"
set report [file join $build check_setup.txt]
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set channel [open $report]
set problems [string trim [read $channel]]
close $channel
verdict unconstrained [expr {$problems eq ""}] "check_setup: [string map {"\n" "; "} $problems]"

# ----------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins [$iterm getName]
    }
  }
}
verdict supply [expr {![llength $open_pins]}] "[llength $open_pins] supply pins off their net [lrange $open_pins 0 4]"
foreach net {VDD VSS} {
  verdict supply [expr {![catch {check_power_grid -net $net}]}] "$net grid joined"
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------
# Exit 3 when a check fails and 4 when a seeded fault goes unseen, so
# that neither is taken for a script that could not run (exit 1).
set failed [lsort -unique $failed]
if {[llength $expected_failures]} {
  set missed {}
  foreach item $expected_failures {
    if {$item ni $failed} {
      puts "MISS $item: the seeded fault was not found"
      lappend missed $item
    }
  }
  if {[llength $missed]} {
    exit 4
  }
}
if {[llength $failed]} {
  puts "Floorplan check failed: $failed"
  exit 3
}
puts "Floorplan check passed"
