# ----------------------------------------------------------------
# scan_swap.tcl  Flip-flops swapped for their scan twins
# ----------------------------------------------------------------

source flow/ttm_beam/settings.tcl
read_timing slow
read_db $build/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin takes the flip-flop's name and nets, so the register still
# pairs with the RTL. Its scan data stays open until the chain is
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

foreach {plain scan} $scan_twins {
  set master [$db findMaster $scan]
  set names [full_names [get_cells -quiet -filter "ref_name == $plain" *]]
  foreach name $names {
    swap_to_scan [$block findInst $name] $master
  }
  puts [format "Scan swap: %5d %s to %s" [llength $names] $plain $scan]
}

# Scan cells that synthesis already chose (flip-flops with a set) join
# the chain too: their scan enable leaves its tie cell.
foreach {plain scan} $scan_twins {
  lappend scan_masters $scan
}
lappend scan_masters sg13g2_sdfbbp_1
foreach master $scan_masters {
  foreach name [full_names [get_cells -quiet -filter "ref_name == $master" *]] {
    set inst [$block findInst $name]
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne $scan_enable} {
      $enable disconnect
      $enable connect $scan_enable
      [$inst findITerm SCD] disconnect
    }
  }
}

set left [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*" *]]
if {$left > 0} {
  error "$left flip-flops have no scan twin"
}

write_db $build/scan.odb
