# ----------------------------------------------------------------
# floorplan.tcl  Chip die, pad ring and partition placement
# ----------------------------------------------------------------

# Build folder, which make passes
set build $::env(TOP_BUILD)

# The open flow platform's copy of the kit's views, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $::env(BEAM_LEF)
read_verilog $::env(TOP_NETLIST)
link_design ttm_top

set db    [ord::get_db]
set block [ord::get_db_block]

add_global_connection -net VDD   -pin_pattern {^VDD$}   -power
add_global_connection -net VSS   -pin_pattern {^VSS$}   -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------

set beam_master [$db findMaster ttm_beam]
set beam_width  [microns [$beam_master getWidth]]
set beam_height [microns [$beam_master getHeight]]

# The partitions form a 2 x 2 block. The centre channel carries the
# record ports and the clock trunk, and nothing crosses between the rows,
# so the gap there only keeps the top's cells and wires clear of them. The
# north strip holds the top merge, the output FIFO, SPI, BIST and the core
# clock root; the other strips hold the link receivers and the register
# and BIST buses. The ring space takes two 20 um ring lines.
set strip_north 300
set strip_south 100
set strip_west  100
set strip_east  100
set channel     100
set row_gap     40
set ring_space  60
set pad_depth   180

# The kit's bond pads lie outside the pad cells, against their outer
# edge, and the seal ring runs in the 70 um between them and the die edge.
set bond_depth  70
set seal_space  70
set pad_offset  [expr {$seal_space + $bond_depth}]

set core_width  [expr {$strip_west + 2 * $beam_width + $channel + $strip_east}]
set core_height [expr {$strip_south + 2 * $beam_height + $row_gap + $strip_north}]
set margin      [expr {$pad_offset + $pad_depth + $ring_space}]
set die_width   [expr {ceil($core_width + 2 * $margin)}]
set die_height  [expr {ceil($core_height + 2 * $margin)}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Tracks on the cells' own grid
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# ----------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------

# The platform's pad views name no corner site, so the ring gets its own
make_fake_io_site -name ring_corner -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site ring_corner -offset $pad_offset

# Pin order, one entry per pad site: west and east from south to north,
# north and south from west to east. A dash leaves the site to fillers.
set pin_order(IO_WEST) {
  - - - -
  fe_lane1[0] fe_lane1[1] fe_lane1[2] fe_lane1[3] fe_valid1
  fe_clk1 fe_lane1[4] fe_lane1[5] fe_lane1[6] fe_lane1[7]
  IOVSS IOVDD VSS VDD - -
  fe_lane0[0] fe_lane0[1] fe_lane0[2] fe_lane0[3] fe_valid0
  fe_clk0 fe_lane0[4] fe_lane0[5] fe_lane0[6] fe_lane0[7]
  - IOVSS IOVDD VSS VDD -
}
set pin_order(IO_EAST) {
  - - -
  IOVDD IOVSS out_data[0] out_data[1] out_data[2] out_data[3]
  IOVDD IOVSS out_data[4] out_data[5] out_data[6] out_data[7]
  IOVDD IOVSS out_valid rec_clk out_fclk
  IOVDD IOVSS out_data[8] out_data[9] out_data[10] out_data[11]
  IOVDD IOVSS out_data[12] out_data[13] out_data[14] out_data[15]
  - VDD VSS -
}
set pin_order(IO_NORTH) {
  scan_in[0] - - scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] test_mode scan_en
  IOVDD IOVSS scan_out[0] - - scan_out[3]
  VDD core_clk VSS rst_n -
  IOVDD IOVSS scan_out[4] scan_out[5] scan_out[6] scan_out[7] -
  IOVDD IOVSS scan_out[8] scan_out[9] scan_out[10] spi_miso -
  spi_mosi spi_cs_n spi_sclk
}
set pin_order(IO_SOUTH) {
  - - - - - - VDD VSS - - -
  scan_in[1] scan_out[1] scan_in[2] scan_out[2] IOVDD IOVSS
  fe_lane2[7] fe_lane2[6] fe_lane2[5] fe_lane2[4] fe_clk2
  fe_valid2 fe_lane2[3] fe_lane2[2] fe_lane2[1] fe_lane2[0]
  VDD VSS IOVDD IOVSS
  fe_lane3[7] fe_lane3[6] fe_lane3[5] fe_lane3[4] fe_clk3
  fe_valid3 fe_lane3[3] fe_lane3[2] fe_lane3[1] fe_lane3[0]
}

array set supply_master {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

# Supply pads of the netlist, by kind
foreach kind [array names supply_master] {
  set spare($kind) {}
}
foreach inst [$block getInsts] {
  foreach kind [array names supply_master] {
    if {[[$inst getMaster] getName] eq $supply_master($kind)} {
      lappend spare($kind) [$inst getName]
    }
  }
}
foreach kind [array names supply_master] {
  set spare($kind) [lsort -dictionary $spare($kind)]
}

# A supply pad of the kind: one named for the edge, else one named for
# no edge
proc take_supply_pad {kind edge} {
  upvar #0 spare($kind) names
  set index [lsearch -regexp $names "(?i)$edge"]
  if {$index < 0} {
    set index [lsearch -regexp $names {(?i)^(?!.*(north|east|south|west))}]
  }
  if {$index < 0} {
    return ""
  }
  set name [lindex $names $index]
  set names [lreplace $names $index $index]
  return $name
}

# The pad whose outside pin carries the port
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pin order names $port, which is no port of the design"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port reaches no pad cell"
}

# Sites are 80 um wide, spread evenly with whole-micron gaps for fillers
set pad_width 80
set edge_length(IO_WEST)  [expr {$die_height - 2 * ($pad_offset + $pad_depth)}]
set edge_length(IO_EAST)  [expr {$die_height - 2 * ($pad_offset + $pad_depth)}]
set edge_length(IO_NORTH) [expr {$die_width - 2 * ($pad_offset + $pad_depth)}]
set edge_length(IO_SOUTH) [expr {$die_width - 2 * ($pad_offset + $pad_depth)}]

set created {}
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  set sites [llength $pin_order($row)]
  set slack [expr {int($edge_length($row)) - $sites * $pad_width}]
  set gap   [expr {$slack / ($sites + 1)}]
  if {$gap < 1} {
    error "$row holds $sites pad sites, with no room for a filler between them"
  }
  set start [expr {$pad_offset + $pad_depth + ($slack - ($sites - 1) * $gap) / 2}]
  set site 0
  foreach entry $pin_order($row) {
    set location [expr {$start + $site * ($pad_width + $gap)}]
    incr site
    if {$entry eq "-"} {
      continue
    }
    if {[info exists supply_master($entry)]} {
      set edge [string tolower [string range $row 3 end]]
      set name [take_supply_pad $entry $edge]
      if {$name ne ""} {
        place_pad -row $row -location $location $name
      } else {
        # Supply pads that the netlist lacks are made here
        set name "pad_[string tolower $entry]_${edge}_[expr {$site - 1}]"
        place_pad -master $supply_master($entry) -row $row -location $location $name
        lappend created $name
      }
    } else {
      place_pad -row $row -location $location [pad_of_port $block $entry]
    }
  }
}

foreach kind [array names supply_master] {
  if {[llength $spare($kind)]} {
    error "the pin order has no site for the $kind pads $spare($kind)"
  }
}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && ![$inst isPlaced]} {
    error "pad [$inst getName] has no site in the pin order"
  }
}
if {[llength $created]} {
  puts "floorplan: made [llength $created] supply pads that the netlist lacks: $created"
}

place_corners sg13g2_Corner
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# A bond pad against the outer edge of every pad cell
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -$bond_depth] $pads

# Port shapes on the outside pin of each signal pad
set outside {}
foreach bterm [$block getBTerms] {
  set pad [pad_of_port $block [$bterm getName]]
  lappend outside [get_pins $pad/pad]
}
place_io_terminals $outside
remove_io_rows

# A port keeps one shape, the bond pad on which the wire lands: the
# detailed router's checker stops on a terminal with several pins
# (DRT-0302). The pad cell's pin abuts the bond pad.
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] < 2} {
    continue
  }
  set largest ""
  set largest_area -1
  foreach pin $pins {
    set area 0
    foreach box [$pin getBoxes] {
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    if {$area > $largest_area} {
      set largest $pin
      set largest_area $area
    }
  }
  foreach pin $pins {
    if {$pin ne $largest} {
      odb::dbBPin_destroy $pin
    }
  }
}

# ----------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------

# Corners snap down to the rows and to the Metal2 track grid, so the
# partitions' pins stay on the top's tracks in every orientation and no
# channel grows past its width.
proc on_grid {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set x_west  [on_grid [expr {$core_x0 + $strip_west}] $core_x0 0.48]
set x_east  [on_grid [expr {$x_west + $beam_width + $channel}] $core_x0 0.48]
set y_south [on_grid [expr {$core_y0 + $strip_south}] $core_y0 3.78]
set y_north [on_grid [expr {$y_south + $beam_height + $row_gap}] $core_y0 3.78]

# Word pins face the outer strips, record and clock pins the centre channel
set beam_place {
  u_beam0 x_west y_north R0
  u_beam1 x_west y_south MX
  u_beam2 x_east y_south R180
  u_beam3 x_east y_north MY
}
foreach {name x y orient} $beam_place {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ttm_beam"} {
    error "$name is no ttm_beam copy of this netlist"
  }
  place_macro -macro_name $name -location [list [set $x] [set $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ttm_beam" && ![$inst isPlaced]} {
    error "partition [$inst getName] has no place in the floorplan"
  }
}

# Rows stay 2 um clear of the partitions' edges and pins
cut_rows -halo_width_x 2 -halo_width_y 2

# Supply nets of the pads, partitions and cells
global_connect
foreach net {VDD VSS IOVDD IOVSS} {
  puts "floorplan: [llength [[$block findNet $net] getITerms]] pins on $net"
}

# ----------------------------------------------------------------
# Results
# ----------------------------------------------------------------

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]
puts [format "floorplan: partitions %.2f x %.2f um, west column at x %.2f, east at %.2f, rows at y %.2f and %.2f" \
  $beam_width $beam_height $x_west $x_east $y_south $y_north]

write_db $build/floorplan.odb
write_def $build/floorplan.def
