# ----------------------------------------------------------------
# measure_eco_paths.tcl  Slack of the paths that the ECOs change
# ----------------------------------------------------------------

source scripts/check_common.tcl

set corner [corner_name]
set mode   [setting CHECK_MODE]
read_flat_chip $corner $mode
seed_faults

# Setup at the slow corner, hold at the fast one
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]

# Worst path of a group; a group that holds no timed path fails
proc worst_path {name arguments} {
  set paths [find_timing_paths -path_delay $::delay -group_path_count 1 -sort_by_slack {*}$arguments]
  if {![llength $paths]} {
    puts "FAIL no timed path for $name"
    incr ::misses
    return
  }
  set path [lindex $paths 0]
  row "%-34s %-6s %9.3f  %s" $name $::check [ns [$path slack]] [get_full_name [$path pin]]
}

rule
row "%-34s %-6s %9s  %s" "paths" check "slack" "endpoint"
rule
worst_path "whole chip"                      {}
worst_path "output pins (out_fclk window)"   [list -to [get_ports {out_data* out_valid}]]
worst_path "SPI cs_n synchronizer, counter"  [list -to [get_pins {u_spi.u_sync_cs_n*/D u_spi.bit_count*/D}]]
worst_path "from SPI synchronizer, counter"  [list -from [get_pins {u_spi.u_sync_cs_n.stage2*/CLK u_spi.bit_count*/CLK}]]
worst_path "shot unit missed groups"         [list -to [get_pins {u_shot_unit.missed_group_event*/D}]]
worst_path "beam tree discard count"         [list -to [get_pins {u_beam*/u_tree.discard_count*/D u_beam*/u_tree.dropped_carry*/D}]]
worst_path "FIFO level to above_watermark"   [list -to [get_pins {u_beam*/g_fifo*u_fifo.above_watermark*/D}]]
finish "ECO paths, mode $mode, corner $corner"
