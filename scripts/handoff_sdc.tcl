# ----------------------------------------------------------------
# handoff_sdc.tcl  One mode's constraints as timed, written out
# ----------------------------------------------------------------

set level $::env(HANDOFF_LEVEL)
set mode  $::env(HANDOFF_MODE)
set out   $::env(HANDOFF_OUT)
source flow/$level/settings.tcl

# Slow and fast together, so that the helper's reference pins suit both
read_timing {slow fast}
read_db $::env(HANDOFF_DB)
source scripts/handoff_common.tcl
release_bond_pads
foreach {corner spef} $::env(HANDOFF_SPEFS) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $out.part
set source [open $out.part]
set body [read $source]
close $source
file delete $out.part

# The driving cells name no library, so that the file reads at any
# corner
regsub -all -line {^(set_driving_cell) -library \S+} $body {\1} body

set description [dict get {func "functional mode" shift "shift mode"} $mode]
set target [open $out w]
puts $target "# [string repeat - 64]"
puts $target "# [file tail $out]  $level $description, resolved on the final layout"
puts $target "# [string repeat - 64]"
puts $target ""
puts -nonewline $target $body
close $target
