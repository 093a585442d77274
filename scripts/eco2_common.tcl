# ----------------------------------------------------------------
# eco2_common.tcl  Register polarity and tracing for ECOs
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Register polarity
# ----------------------------------------------------------------
# The kit's scan flip-flops reset to 0 alone, so a register that resets
# to 1 stores its complement. A register whose reset value changes keeps
# its cell and name, and its stored value is inverted: an inverter at its
# D pin, and one between its Q pin and its functional loads. The scan
# path (SCD pins) stays on the register's own output, so that no chain
# changes polarity.
proc eco_invert_input {register master name} {
  set d_iterm [$register findITerm D]
  set old_net [$d_iterm getNet]
  set new_net [eco_new_net "${name}_d"]
  $d_iterm disconnect
  $d_iterm connect $new_net
  lassign [eco_center $register] x y
  return [eco_cell $master $name [list A $old_net Y $new_net] $x $y]
}

proc eco_invert_output {register master name} {
  set q_iterm [$register findITerm Q]
  set old_net [$q_iterm getNet]
  set raw_net [eco_new_net "${name}_q"]
  set scan_loads {}
  foreach iterm [$old_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_loads $iterm
    }
  }
  $q_iterm disconnect
  $q_iterm connect $raw_net
  foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $raw_net
  }
  lassign [eco_center $register] x y
  return [eco_cell $master $name [list A $raw_net Y $old_net] $x $y]
}

# ----------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------
# The instance that drives a net, through buffers
proc eco_driver {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "ECO: net [$net getName] has no driving cell"
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# True if the net's fan-in reaches the register through at most depth
# logic cells; buffers and inverters do not count
proc eco_reaches {net register depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $register} {
      return 1
    }
    if {[$inst findITerm D] ne "NULL"} {
      return 0
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      if {$depth == 0} {
        return 0
      }
      incr depth -1
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {[$input isInputSignal] && $input_net ne "NULL" && [eco_reaches $input_net $register $depth]} {
        return 1
      }
    }
  }
  return 0
}

# True if the net drives the register's D pin alone, through buffers
proc eco_feeds_only {net register} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set inst [[lindex $loads 0] getInst]
  if {$inst eq $register} {
    return 1
  }
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_feeds_only [$iterm getNet] $register]
    }
  }
  return 0
}

# The input pin at the head of the buffers that serve the register's D
# pin alone: moving it to a new driver leaves no cell without a load
proc eco_own_input {register} {
  set input [$register findITerm D]
  while 1 {
    set net [$input getNet]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads != 1 || $driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $input
    }
    set input [$driver findITerm A]
  }
}
