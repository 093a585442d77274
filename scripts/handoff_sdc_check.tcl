# ----------------------------------------------------------------
# handoff_sdc_check.tcl  A written SDC read back in a plain timer
# ----------------------------------------------------------------

set level $::env(HANDOFF_LEVEL)

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_wns
report_wns -min
report_tns
puts "read back: $::env(HANDOFF_SDC)"
