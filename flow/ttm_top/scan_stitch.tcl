# ----------------------------------------------------------------
# scan_stitch.tcl  Chip scan chains stitched by placed location
# ----------------------------------------------------------------
# Sourced by place.tcl after global placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Clock of each flip-flop
# ----------------------------------------------------------------

# The pad cell on a port, and its pins
proc pad_of {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad cell"
}

set pad_clock {}
foreach {chain clock} $chain_roots {
  dict set pad_clock [[pad_of $clock] getName] $clock
}

# Follows a clock pin back through inverters, buffers and clock gates
# to its pad. Returns the clock's port and whether the pin sees it
# inverted.
proc clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "clock pin [[$iterm getInst] getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::pad_clock [$inst getName]]} {
      return [list [dict get $::pad_clock [$inst getName]] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] is deeper than 32 cells"
}

# ----------------------------------------------------------------
# Flip-flops by chain
# ----------------------------------------------------------------
set scan_masters [lmap {plain scan} $scan_twins {set scan}]
lappend scan_masters sg13g2_sdfbbp_1

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] clock inverted
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock $inverted]
}

# The core clock's registers form two chains, split at the median x
foreach {chain clock} $chain_roots {
  set members($chain) {}
}
set core_flops [lsort -real -index 1 [lmap flop $flops {
  expr {[lindex $flop 3] eq "core_clk" ? $flop : [continue]}
}]]
set half [expr {[llength $core_flops] / 2}]
set members(4) [lrange $core_flops 0 [expr {$half - 1}]]
set members(5) [lrange $core_flops $half end]
foreach {chain clock} $chain_roots {
  dict set chain_of $clock $chain
}
foreach flop $flops {
  set clock [lindex $flop 3]
  if {$clock ne "core_clk"} {
    lappend members([dict get $chain_of $clock]) $flop
  }
}

# ----------------------------------------------------------------
# Registers that may end a chain
# ----------------------------------------------------------------
# scan_out must be known once the reset is released, in every mode, so a
# chain ends on a register that the reset sets to a known value: one
# whose reset or set pin traces back through logic to the last stage of a
# reset synchronizer on the chain's own clock. For a link chain that is
# the link's synchronized reset. Registers without a reset have these
# pins tied off (the capture and FIFO registers, for example), and a
# synchronizer's first stage may be metastable, so neither ends a chain.

set register_names {}
foreach register [all_registers -cells] {
  dict set register_names [[sta::sta_to_db_inst $register] getName] 1
}

# Clocks of the reset synchronizers whose last stage reaches a net,
# searched backward through logic as far as the first registers. Global
# placement strings up to 20 repeaters on a reset net, so the search
# goes deep.
proc reset_clocks {net} {
  if {[dict exists $::reset_clocks_of [$net getName]]} {
    return [dict get $::reset_clocks_of [$net getName]]
  }
  set start [$net getName]
  set clocks {}
  set seen {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::register_names [$inst getName]]} {
          if {[regexp $::reset_synchronizer_last [plain_name $inst]]} {
            lappend clocks [lindex [clock_root [$inst findITerm CLK]] 0]
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  set clocks [lsort -unique $clocks]
  dict set ::reset_clocks_of $start $clocks
  return $clocks
}
set reset_clocks_of {}

proc may_end_chain {inst clock} {
  if {[regexp $::synchronizer_first [plain_name $inst]]} {
    return 0
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && $clock in [reset_clocks [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------
# Order within a chain
# ----------------------------------------------------------------

# Index of a point along a Hilbert curve on an n x n grid. Neighbours on
# the curve are neighbours on the die, so each link of a chain stays
# short while the chain sweeps a strip.
proc hilbert_index {n x y} {
  set index 0
  for {set step [expr {$n / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set grid 1024
set cell_um [expr {max([$die dx], [$die dy]) / double($dbu) / $grid}]

proc distance {flop x y} {
  return [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
}

proc chain_order {flops clock scan_out_pad} {
  set keyed {}
  foreach flop $flops {
    set gx [expr {min($::grid - 1, int([lindex $flop 1] / $::cell_um))}]
    set gy [expr {min($::grid - 1, int([lindex $flop 2] / $::cell_um))}]
    lappend keyed [list [hilbert_index $::grid $gx $gy] $flop]
  }
  set order [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

  # The chain ends at the end nearer its scan output pad, since the
  # output pad's own delay leaves that path the least time
  set box [$scan_out_pad getBBox]
  set px [expr {[$box xCenter] / double($::dbu)}]
  set py [expr {[$box yCenter] / double($::dbu)}]
  if {[distance [lindex $order 0] $px $py] < [distance [lindex $order end] $px $py]} {
    set order [lreverse $order]
  }

  # Registers on the inverted clock come first
  set first [lmap flop $order {expr {[lindex $flop 4] ? $flop : [continue]}}]
  set rest  [lmap flop $order {expr {[lindex $flop 4] ? [continue] : $flop}}]
  set order [concat $first $rest]

  # The end register comes from the last clock edge group, so the order
  # above holds, and is the one nearest the scan output pad among those
  # that may end a chain.
  set group [expr {[llength $rest] ? $rest : $first}]
  set end ""
  foreach flop $group {
    if {[may_end_chain [lindex $flop 0] $clock]
        && ($end eq "" || [distance $flop $px $py] < [distance $end $px $py])} {
      set end $flop
    }
  }
  if {$end eq ""} {
    error "no register on $clock may end its scan chain"
  }
  set index [lsearch -exact $order $end]
  set order [lreplace $order $index $index]
  lappend order $end
  return [lmap flop $order {lindex $flop 0}]
}

# ----------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------

# Q of each flip-flop feeds the scan data of the next
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

foreach {chain clock} $chain_roots {
  if {![llength $members($chain)]} {
    error "scan chain $chain has no flip-flop on $clock"
  }
  set in_pad  [pad_of "scan_in\[$chain\]"]
  set out_pad [pad_of "scan_out\[$chain\]"]
  set chain_cells($chain) [chain_order $members($chain) $clock $out_pad]

  set previous [[$in_pad findITerm p2c] getNet]
  foreach inst $chain_cells($chain) {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $inst]
  }

  # The scan output pad leaves its constant for the last flip-flop. A
  # tie cell with no other load goes too.
  set c2p [$out_pad findITerm c2p]
  set constant [$c2p getNet]
  $c2p disconnect
  $c2p connect $previous
  if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $constant
  }

  # Wire length of the chain, as Manhattan steps between cells
  set length 0.0
  set cells $chain_cells($chain)
  for {set index 1} {$index < [llength $cells]} {incr index} {
    set a [[lindex $cells [expr {$index - 1}]] getBBox]
    set b [[lindex $cells $index] getBBox]
    set length [expr {$length + (abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])) / double($dbu)}]
  }
  puts [format "Scan chain %2d: %5d flip-flops on %-8s %8.0f um, ends on %s" \
    $chain [llength $cells] $clock $length [[lindex $cells end] getName]]
}
