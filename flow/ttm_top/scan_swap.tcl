# ----------------------------------------------------------------
# scan_swap.tcl  Chip flip-flops swapped for their scan twins
# ----------------------------------------------------------------

source flow/ttm_top/settings.tcl
read_db $build/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# The pad's inside pin carries scan_en to the partitions, the clock
# gates and now every flip-flop of the top.
proc pad_net {port pin} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "port $port reaches no pad cell"
}
set scan_enable [pad_net scan_en p2c]

# The twin takes the flip-flop's name and nets, so the register still
# pairs with the RTL. Its scan data stays open until the chains are
# stitched after global placement. The swap runs before the grid is
# built, because supply pins are joined by the grid's global connect.
proc swap_to_scan {inst master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $::block $master $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $::scan_enable
}

array set twin_of $scan_twins
foreach plain [array names twin_of] {
  set swapped($plain) 0
}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {[info exists twin_of($plain)]} {
    swap_to_scan $inst [$db findMaster $twin_of($plain)]
    incr swapped($plain)
  }
}
foreach plain [lsort [array names twin_of]] {
  puts [format "Scan swap: %5d %s to %s" $swapped($plain) $plain $twin_of($plain)]
}

# Scan cells that synthesis already chose join the chains too: their
# scan enable leaves its tie cell.
set chosen 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_sdfbbp_1" || $master in [lmap {plain scan} $scan_twins {set scan}]} {
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne $scan_enable} {
      $enable disconnect
      $enable connect $scan_enable
      [$inst findITerm SCD] disconnect
      incr chosen
    }
  }
}
puts "Scan swap: $chosen scan cells of the netlist joined the chains"

# Tie cells left with no load go
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

set left 0
foreach inst [$block getInsts] {
  if {[info exists twin_of([[$inst getMaster] getName])]} {
    incr left
  }
}
if {$left > 0} {
  error "$left flip-flops have no scan twin"
}

write_db $build/scan.odb
