# ----------------------------------------------------------------
# eco_abstract.tcl  Beam partition views after the ECO, one corner
# ----------------------------------------------------------------
source flow/ttm_beam/settings.tcl
set eco $::env(ECO_BUILD)

# One corner a session, on that corner's parasitics: with several
# corners loaded the fast view would take the slow clock-to-output.
set corner $::env(CORNER)
read_timing $corner
read_db $eco/eco.odb

# The views come from the constraints without their driving cells,
# which name the slow library and would enter every arc.
set source [open $func_sdc]
set lines [split [read $source] "\n"]
close $source
set abstract_sdc $eco/abstract_$corner.sdc
set target [open $abstract_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_sdc $abstract_sdc
set_propagated_clock [all_clocks]

read_spef $eco/route_$corner.spef
write_timing_model -library_name ${design}_$corner_cells($corner) $eco/${design}_$corner_cells($corner).lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $eco/$design.lef
}
