# ----------------------------------------------------------------
# pdn.tcl  Core ring, TopMetal2 grid and partition connections
# ----------------------------------------------------------------

# Build folder, which make passes
set build $::env(TOP_BUILD)
read_db $build/scan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# The ring fills the 60 um between the core and the pads and is fed from
# the core supply pads on every edge. Wide TopMetal2 lines keep 5 um apart
# (TM2.bR).
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 20 -spacings 5 \
  -core_offsets 7.5 -connect_to_pads

# Rails of the top's cells
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# TopMetal1 lifts the rails in the strips and channels to TopMetal2
add_pdn_stripe -grid core -layer TopMetal1 -width 4 -spacing 21 -pitch 50 -offset 10 \
  -extend_to_core_ring

# TopMetal2 spans the core and crosses every partition. The stripes keep
# their place against the gap between the partition rows, where the grid
# generator adds a strap of its own. The offset puts the gap's centre
# where it lies on the 1.0 die (offset 20 um, centre 1311.66 um above the
# core), so that the strap keeps the wide-line spacing whatever the
# partitions' height.
set block [ord::get_db_block]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set south_top ""
set north_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ttm_beam"} continue
  set box [$inst getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {$south_top eq "" || $y1 < $south_top} {
    set south_top $y1
  }
  if {$north_bottom eq "" || $y0 > $north_bottom} {
    set north_bottom $y0
  }
}
set gap_centre [expr {($south_top + $north_bottom) / 2.0 - $core_y0}]
set tm2_offset [expr {round(1000 * fmod($gap_centre - 1291.66 + 6000.0, 60.0)) / 1000.0}]
puts [format "pdn: partition rows %.2f to %.2f um, TopMetal2 offset %.3f um" $south_top $north_bottom $tm2_offset]
add_pdn_stripe -grid core -layer TopMetal2 -width 10 -spacing 20 -pitch 60 -offset $tm2_offset \
  -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------

# A partition's supply pins are its TopMetal1 stripes, joined from the
# TopMetal2 stripes above it.
define_pdn_grid -name partitions -macro -cells ttm_beam -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

source flow/ttm_top/check_tm2.tcl
check_tm2_spacing [ord::get_db_block]

write_db $build/pdn.odb
write_def $build/pdn.def
