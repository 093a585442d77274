# ----------------------------------------------------------------
# synth_units.tcl  Synthesis with every module kept
# ----------------------------------------------------------------

# Every module stays a level of its own. Logic is still optimised across
# the borders and its cells are then grouped into the modules, so the
# count stays close to that of the flat run.
set_keep_hierarchy -all -across

source [file join [file dirname [info script]] synth.tcl]
