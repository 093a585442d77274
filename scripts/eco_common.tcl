# ----------------------------------------------------------------
# eco_common.tcl  Gate insertion, placement and routing for ECOs
# ----------------------------------------------------------------

# Registers whose instance names match one of the regular expressions,
# in name order. The database escapes brackets in names, and the
# expressions see them plain. Every expression must match a register.
proc eco_registers {expressions} {
  set block [ord::get_db_block]
  set found {}
  foreach expression $expressions {
    set matched 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp "^${expression}\$" $name] && [$inst findITerm D] ne "NULL"} {
        lappend found $inst
        incr matched
      }
    }
    if {$matched == 0} {
      error "ECO: no register matches $expression"
    }
  }
  return [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The net on a pin of a named instance
proc eco_pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

# A new cell with its pins joined to nets, given as {pin net ...}
proc eco_cell {master_name name connections x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------
# Gates at register inputs
# ----------------------------------------------------------------
# Each register's D pin moves to a new gate, whose pin data_pin takes the
# old D net and whose pin control_pin takes the control net of the
# register's group. Returns {register gate control_iterm} triples.
proc eco_gate_inputs {registers master_name data_pin control_pin out_pin prefix} {
  set gates {}
  set index 0
  foreach register $registers {
    set d_iterm [$register findITerm D]
    set old_net [$d_iterm getNet]
    set new_net [eco_new_net "${prefix}_d_$index"]

    # Output registers and their nets are held by dont_touch against
    # repair; the hold is lifted for the edit alone.
    set register_held [$register isDoNotTouch]
    set net_held [$old_net isDoNotTouch]
    $register setDoNotTouch 0
    $old_net setDoNotTouch 0
    $d_iterm disconnect
    $d_iterm connect $new_net
    lassign [eco_center $register] x y
    set gate [eco_cell $master_name "${prefix}_gate_$index" [list $data_pin $old_net $out_pin $new_net] $x $y]
    $register setDoNotTouch $register_held
    $old_net setDoNotTouch $net_held

    lappend gates [list $register $gate [$gate findITerm $control_pin]]
    incr index
  }
  return $gates
}

# ----------------------------------------------------------------
# Buffer tree
# ----------------------------------------------------------------
# Splits pins into groups of at most size by halving the longer side of
# their bounding box, so that each group lies close together.
proc eco_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [eco_split [lrange $sorted $half end] $size]]
}

# Drives the input pins from source_net through buffers, at most fanout
# pins on each net. Returns the new buffers.
proc eco_buffer_tree {source_net iterms master_name in_pin out_pin fanout prefix} {
  set items [lmap iterm $iterms {
    lassign [eco_center [$iterm getInst]] x y
    list $iterm $x $y
  }]
  set buffers {}
  set level 0
  while {[llength $items] > $fanout} {
    set next {}
    set index 0
    foreach group [eco_split $items $fanout] {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      set net [eco_new_net "${prefix}_${level}_$index"]
      foreach item $group {
        [lindex $item 0] connect $net
      }
      set buffer [eco_cell $master_name "${prefix}_buf_${level}_$index" [list $out_pin $net] $x $y]
      lappend buffers $buffer
      lappend next [list [$buffer findITerm $in_pin] $x $y]
      incr index
    }
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $source_net
  }
  return $buffers
}

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
# Each new cell takes the run of fill cells nearest to it that is wide
# enough, in its own row or the rows around, and the fill cells under it
# are taken out. No other cell moves. What is left of the taken fill
# cells' sites is filled again afterwards. Returns the names of the fill
# cells taken out.
proc eco_place {new_insts fill_cells search_rows fill_prefix} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Rows by their lower edge, with their orientation
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set row_ys [lsort -integer [dict keys $row_orient]]

  # Fill cells by row, and the free runs that they cover
  set fills_in_row [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
      set box [$inst getBBox]
      dict lappend fills_in_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set runs [dict create]
  dict for {y fills} $fills_in_row {
    set row_runs {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill x0 x1
      if {[llength $row_runs] && [lindex $row_runs end 1] == $x0} {
        lset row_runs end 1 $x1
      } else {
        lappend row_runs [list $x0 $x1]
      }
    }
    dict set runs $y $row_runs
  }

  set removed {}
  foreach inst $new_insts {
    lassign [eco_center $inst] x y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]

    # Nearest run that is wide enough, by distance in x plus y
    set home [lsearch -integer -bisect $row_ys [expr {$y - $height / 2}]]
    set best {}
    set best_cost {}
    for {set index [expr {max(0, $home - $search_rows)}]} \
        {$index <= min([llength $row_ys] - 1, $home + $search_rows)} {incr index} {
      set row_y [lindex $row_ys $index]
      if {![dict exists $runs $row_y]} {
        continue
      }
      set dy [expr {abs($row_y + $height / 2 - $y)}]
      foreach run [dict get $runs $row_y] {
        lassign $run x0 x1
        if {$x1 - $x0 < $width} {
          continue
        }
        set left [expr {$x - $width / 2}]
        set left [expr {$x0 + (max(0, $left - $x0) / $site_width) * $site_width}]
        if {$left + $width > $x1} {
          set left [expr {$x0 + (($x1 - $width - $x0) / $site_width) * $site_width}]
        }
        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $row_y $left]
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      error "ECO: no free run within $search_rows rows for [$inst getName]"
    }
    lassign $best row_y left
    set right [expr {$left + $width}]

    # Fill cells under the new cell come out
    set kept {}
    foreach fill [dict get $fills_in_row $row_y] {
      lassign $fill x0 x1 fill_inst
      if {$x1 > $left && $x0 < $right} {
        lappend removed [$fill_inst getName]
        odb::dbInst_destroy $fill_inst
      } else {
        lappend kept $fill
      }
    }
    dict set fills_in_row $row_y $kept

    set row_runs {}
    foreach run [dict get $runs $row_y] {
      lassign $run x0 x1
      if {$x1 <= $left || $x0 >= $right} {
        lappend row_runs $run
        continue
      }
      if {$x0 < $left} {
        lappend row_runs [list $x0 $left]
      }
      if {$x1 > $right} {
        lappend row_runs [list $right $x1]
      }
    }
    dict set runs $row_y $row_runs

    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
  }
  check_placement

  filler_placement -prefix $fill_prefix $fill_cells
  return $removed
}

# Nets whose wires must be drawn again: the new ones, and those that
# lost or gained a pin
proc eco_reroute {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}
