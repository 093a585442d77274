# ----------------------------------------------------------------
# scan_stitch.tcl  Scan chain stitched by placed location
# ----------------------------------------------------------------
# Sourced by place.tcl after global placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan cells of the design
set scan_masters {}
foreach {plain scan} $scan_twins {
  lappend scan_masters $scan
}
lappend scan_masters sg13g2_sdfbbp_1
set flops {}
foreach master $scan_masters {
  foreach name [full_names [get_cells -quiet -filter "ref_name == $master" *]] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Serpentine through bands 20 um high, starting and ending on the east
# side where scan_in and scan_out are: an even number of bands, the
# first run westwards.
set low  [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 2 }]]
set high [tcl::mathfunc::max {*}[lmap flop $flops { lindex $flop 2 }]]
set bands [expr {max(2, int(ceil(($high - $low) / 20.0)))}]
if {$bands % 2} {
  incr bands
}
set band_height [expr {($high - $low) / $bands + 1e-6}]
for {set band 0} {$band < $bands} {incr band} {
  set members($band) {}
}
foreach flop $flops {
  set band [expr {min($bands - 1, int(([lindex $flop 2] - $low) / $band_height))}]
  lappend members($band) $flop
}
set chain {}
for {set band 0} {$band < $bands} {incr band} {
  set order [expr {$band % 2 ? "-increasing" : "-decreasing"}]
  foreach flop [lsort -real $order -index 1 $members($band)] {
    lappend chain [lindex $flop 0]
  }
}

# ----------------------------------------------------------------
# Chain end
# ----------------------------------------------------------------
# scan_out must be known once rst_n has been low in functional mode,
# so the chain ends on a register whose reset or set pin is driven from
# the rst_n port through buffers and inverters only. A register that
# the RTL does not reset has that pin on a tie cell instead. Of these,
# the one nearest the scan_out pin leaves its place in the chain and
# ends it, because the port's budget leaves that path little time. A
# synchronizer's first stage may be metastable and never ends the chain.
proc reset_from_port {inst} {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      if {"rst_n" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
        return 1
      }
      set driver "NULL"
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return 0
}

set pin [[$block findBTerm scan_out] getBBox]
set pin_x [expr {[$pin xCenter] / double($dbu)}]
set pin_y [expr {[$pin yCenter] / double($dbu)}]
set location [dict create]
foreach flop $flops {
  dict set location [lindex $flop 0] [lrange $flop 1 2]
}
set end -1
set nearest 0.0
for {set index 0} {$index < [llength $chain]} {incr index} {
  set inst [lindex $chain $index]
  if {![reset_from_port $inst] || [regexp $synchronizer_first [$inst getName]]} {
    continue
  }
  lassign [dict get $location $inst] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$end < 0 || $distance < $nearest} {
    set end $index
    set nearest $distance
  }
}
if {$end < 0} {
  error "no register reset from rst_n can end the scan chain"
}
set last [lindex $chain $end]
set chain [linsert [lreplace $chain $end $end] end $last]

# ----------------------------------------------------------------
# Chain start
# ----------------------------------------------------------------
# Where scan_start_nearest is set, the register nearest the scan_in pin
# leaves its place and starts the chain, because the chip's scan_in
# reaches the partition pin late in its cycle. The hop it leaves behind
# is timed in shift mode alone.
if {$scan_start_nearest} {
  set pin [[$block findBTerm scan_in] getBBox]
  set pin_x [expr {[$pin xCenter] / double($dbu)}]
  set pin_y [expr {[$pin yCenter] / double($dbu)}]
  set start -1
  set nearest 0.0
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    lassign [dict get $location [lindex $chain $index]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$start < 0 || $distance < $nearest} {
      set start $index
      set nearest $distance
    }
  }
  set first [lindex $chain $start]
  set chain [linsert [lreplace $chain $start $start] 0 $first]
  puts [format "scan: chain starts at %s, %.1f um from scan_in" [$first getName] $nearest]
}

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

set previous [[$block findBTerm scan_in] getNet]
foreach inst $chain {
  set data [$inst findITerm SCD]
  $data disconnect
  $data connect $previous
  set previous [output_net $inst]
}

# scan_out leaves its constant driver for the last flip-flop. A driver
# with no other load goes too.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set scan_out [$block findBTerm scan_out]
set constant [$scan_out getNet]
foreach iterm [$constant getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[drives_nothing $inst]} {
    odb::dbInst_destroy $inst
  }
}
$scan_out disconnect
odb::dbNet_destroy $constant
$scan_out connect $previous

puts [format "Scan chain: %d flip-flops in %d bands of %.1f um" [llength $chain] $bands $band_height]
puts [format "Scan chain: ends on %s, %.1f um from scan_out" [$last getName] $nearest]
