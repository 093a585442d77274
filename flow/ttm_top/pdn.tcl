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

# TopMetal2 spans the core and crosses every partition
add_pdn_stripe -grid core -layer TopMetal2 -width 10 -spacing 20 -pitch 60 -offset 20 \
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
