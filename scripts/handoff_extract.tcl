# ----------------------------------------------------------------
# handoff_extract.tcl  Parasitics of one corner, from the routed layout
# ----------------------------------------------------------------

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
source flow/$level/settings.tcl
read_timing $corner
read_db $::env(HANDOFF_DB)
source scripts/handoff_common.tcl
release_bond_pads

# The same rules as the final extraction, which hold a single RC corner
source tools/layout_hooks.tcl
extract_for_timing $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)
