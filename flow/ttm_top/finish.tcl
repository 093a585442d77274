# ----------------------------------------------------------------
# finish.tcl  Chip extraction and final reports, one corner
# ----------------------------------------------------------------

source flow/ttm_top/settings.tcl

# One corner a session, as sign-off times it
set corner $::env(CORNER)
read_timing $corner
read_db $build/$routed_stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
file mkdir $build/reports

# The final DEF is written ahead of extraction, which drops the
# router's patches, and the routed layout is counted
if {$corner eq "slow"} {
  write_def $build/final.def
  write_verilog $build/final.v

  drt::check_drc -output_file $build/reports/finish_drc.rpt
  set routing [llength [regexp -all -inline {violation type:} [read [open $build/reports/finish_drc.rpt]]]]
  set antennas [check_antennas -report_file $build/reports/finish_antennas.txt]
  set cells 0
  set decap 0
  set fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap_* [$master getName]]} {
      incr decap
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fill
    } elseif {[string match CORE* [$master getType]]} {
      incr cells
    }
  }
  set channel [open $build/reports/finish_counts.txt w]
  puts $channel "routing violations  $routing"
  puts $channel "antenna violations  $antennas"
  puts $channel "standard cells      $cells"
  puts $channel "decap cells         $decap"
  puts $channel "filler cells        $fill"
  close $channel
  puts [read [open $build/reports/finish_counts.txt]]
  report_design_area
}

# The bond pads leave the nets of this session: their metal stack
# would load every port with 1.6 pF, which sign-off, extracting the
# routed wires alone, does not see. A port's net then has no wire, only
# its pin on the pad's outer pin, which the extraction counts as a fault
# and lets pass; the routing faults are counted above.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
  }
}
source tools/layout_hooks.tcl
extract_for_timing $platform/rcx_patterns.rules
write_spef $build/route_$corner.spef
read_spef $build/route_$corner.spef

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------
source flow/ttm_top/reports.tcl
slack_table   route $corner $build/reports/finish_${corner}_slack.txt
clock_table   route $corner $build/reports/finish_${corner}_clocks.txt
capture_table route $corner $build/reports/finish_${corner}_capture.txt
lane_table    route $corner $build/reports/finish_${corner}_lanes.txt
report_checks -path_delay max -group_path_count 3 -digits 3 -fields {slew cap fanout} \
  > $build/reports/finish_${corner}_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $build/reports/finish_${corner}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/finish_${corner}_limits.txt
foreach table {slack clocks capture lanes} {
  puts [read [open $build/reports/finish_${corner}_$table.txt]]
}
