# ----------------------------------------------------------------
# pdn.tcl  Beam partition power grid
# ----------------------------------------------------------------

source flow/ttm_beam/settings.tcl
read_timing slow
read_db $build/scan.odb

# ----------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------
# Metal1 rails and TopMetal1 stripes, which are also the partition's
# supply pins for the top's TopMetal2 grid. The drop along a rail to
# the nearest stripe, 38 um away, is far below the 1.0% budget.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------
# The SRAMs' supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4.
# Metal5 straps cross them every 10 um and rise to the TopMetal1
# stripes. The pitch puts two VDD straps over the short VDD! pins at
# the pin edge of the macro in either orientation.
define_pdn_grid -name srams -macro -cells [list $fifo_sram $cal_sram]
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/pdn.odb
