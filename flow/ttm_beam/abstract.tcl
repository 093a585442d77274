# ----------------------------------------------------------------
# abstract.tcl  Beam partition LEF and one Liberty view per corner
# ----------------------------------------------------------------
source flow/ttm_beam/settings.tcl

# One corner a session: with several corners loaded the fast view would
# take the slow clock-to-output.
set corner $::env(CORNER)
read_timing $corner
read_db $build/route.odb

# The views come from the constraints without their driving cells,
# which name the slow library and would enter every arc.
set source [open $func_sdc]
set lines [split [read $source] "\n"]
close $source
set abstract_sdc $build/abstract_$corner.sdc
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

if {$corner_parasitics} {
  read_spef $build/route_$corner.spef
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
write_timing_model -library_name ${design}_$corner_cells($corner) $build/${design}_$corner_cells($corner).lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
