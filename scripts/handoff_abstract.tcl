# ----------------------------------------------------------------
# handoff_abstract.tcl  Chip LEF and one corner's Liberty view
# ----------------------------------------------------------------

source flow/ttm_top/settings.tcl
source scripts/handoff_common.tcl
set out $::env(HANDOFF_OUT)

# One corner a session, as for the partition's views
set corner $::env(HANDOFF_CORNER)
read_timing $corner
read_db $::env(HANDOFF_DB)
release_bond_pads

# Constraints without the driving cells, which name the slow library
# and would enter every arc
set source [open $func_sdc]
set lines [split [read $source] "\n"]
close $source
set abstract_sdc $::env(HANDOFF_WORK)/${design}_abstract_$corner.sdc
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

# The corner's parasitics where make names them, otherwise a nominal
# extraction, which reaches the timer only once its SPEF is read back
set spef $::env(HANDOFF_SPEF)
if {$spef eq ""} {
  source tools/layout_hooks.tcl
  extract_for_timing $platform/rcx_patterns.rules
  set spef $::env(HANDOFF_WORK)/${design}_abstract_$corner.spef
  write_spef $spef
}
read_spef $spef
write_timing_model -library_name ${design}_$corner_cells($corner) $out/${design}_$corner_cells($corner).lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
