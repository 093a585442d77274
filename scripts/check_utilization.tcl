# ----------------------------------------------------------------
# check_utilization.tcl  Partition utilization and channel widths
# ----------------------------------------------------------------

source scripts/check_common.tcl

# The specification's targets. The partition's core is sized from its
# netlist with an allowance for the clock tree and repair. One point of
# utilization is about 17,000 um2, or 5% of the placed cells, which covers
# the spread of that allowance from run to run and the rounding of the
# core to pairs of rows (0.4 points). A point on all four copies is about
# half a percent of the die.
set utilization_target    56.0
set utilization_tolerance 1.0
set channel_limit         100.0

switch -- [setting CHECK_LEVEL] {
  ttm_beam {
    set layout [input_file CHECK_BEAM_DB]
    read_db $layout
    puts "partition: $layout"
    seed_faults
    set block [ord::get_db_block]

    # Cells and macros over the core; fill and decap cells are space
    set cells  0.0
    set macros 0.0
    set count  0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
      }
      if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
      }
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
      } else {
        set cells [expr {$cells + $area}]
        incr count
      }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    if {$core_area <= 0} {
      fail "the partition has no core area"
    }
    set utilization [expr {100.0 * ($cells + $macros) / $core_area}]

    rule
    row "%-30s %14s" "standard cells ($count)" [format "%.0f um2" $cells]
    row "%-30s %14s" "SRAM macros" [format "%.0f um2" $macros]
    row "%-30s %14s" "core [format "%.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]" [format "%.0f um2" $core_area]
    rule
    row "%-30s %8.2f %%  target %.1f +/- %.1f %%  %s" "placed utilization" $utilization \
      $utilization_target $utilization_tolerance \
      [judge [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]]
    finish "partition utilization"
  }
  ttm_top {
    set block [read_top_layout]
    seed_faults
    set copies {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "ttm_beam"} {
        lappend copies $inst
      }
    }
    if {[llength $copies] != 4} {
      fail "the top holds [llength $copies] partition copies, not 4"
    }

    # Every pair of copies that face each other across a channel
    rule
    row "%-20s %-11s %12s %8s  %s" channel direction "width (um)" limit verdict
    rule
    set channels 0
    foreach first $copies {
      foreach second $copies {
        if {[$first getName] >= [$second getName]} {
          continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$overlap_y > 0} {
          set width [microns [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
          set direction vertical
        } elseif {$overlap_x > 0} {
          set width [microns [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
          set direction horizontal
        } else {
          continue
        }
        row "%-20s %-11s %12.2f %8.1f  %s" "[$first getName] - [$second getName]" $direction $width \
          $channel_limit [judge [expr {$width > 0 && $width <= $channel_limit}]]
        incr channels
      }
    }
    if {$channels != 4} {
      fail "$channels channels between the copies, not 4 of a 2 x 2 block"
    }
    finish "channels between partitions"
  }
  default {
    fail "unknown level $::env(CHECK_LEVEL)"
  }
}
