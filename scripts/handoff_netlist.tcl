# ----------------------------------------------------------------
# handoff_netlist.tcl  Netlist with supply pins, for LVS
# ----------------------------------------------------------------

set level $::env(HANDOFF_LEVEL)
source flow/$level/settings.tcl
read_db $::env(HANDOFF_DB)
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)
