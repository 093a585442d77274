# ----------------------------------------------------------------
# check_tm2.tcl  Wide TopMetal2 spacing check of the supply wires
# ----------------------------------------------------------------

# Lines wider than 5 um that run side by side for over 50 um must keep
# 5 um apart (the kit's TM2.bR). The supply wires of the grid, the ring
# and the pad straps are held to it, together with the pads' own
# TopMetal2 pins.
proc check_tm2_spacing {block} {
  set wide_width 5.0
  set run_limit  50.0
  set space      5.0

  set layer [[[ord::get_db] getTech] findLayer TopMetal2]
  set boxes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$net getName]}]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $layer} {
            continue
          }
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $rect
          lappend boxes [list $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }

  set wide  [ord::microns_to_dbu $wide_width]
  set run   [ord::microns_to_dbu $run_limit]
  set least [ord::microns_to_dbu $space]
  set faults {}
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] net_a ax0 ay0 ax1 ay1
    set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] net_b bx0 by0 bx1 by1
      if {$width_a <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
        continue
      }
      # Run along x with a gap in y, or along y with a gap in x
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      if {($run_x > $run && $gap_y > 0 && $gap_y < $least) ||
          ($run_y > $run && $gap_x > 0 && $gap_x < $least)} {
        lappend faults [format "%s and %s %.2f um apart near (%.1f, %.1f)" $net_a $net_b \
          [ord::dbu_to_microns [expr {max($gap_x, $gap_y)}]] [ord::dbu_to_microns $ax0] [ord::dbu_to_microns $ay0]]
      }
    }
  }

  puts "check_tm2: [llength $boxes] TopMetal2 shapes, [llength $faults] closer than $space um over a run of $run_limit um"
  foreach fault [lrange $faults 0 19] {
    puts "check_tm2: $fault"
  }
  if {[llength $faults]} {
    error "TopMetal2 supply wires break the wide-line spacing of $space um"
  }
}
