# ----------------------------------------------------------------
# eco2.tcl  Chip ECO: SPI frames after reset, missed groups
# ----------------------------------------------------------------

source flow/ttm_top/settings.tcl
source scripts/eco_common.tcl
source scripts/eco2_common.tcl
source tools/layout_hooks.tcl
set eco $::env(ECO_BUILD)
file mkdir $eco/reports

read_timing slow
read_db $::env(ECO_BASE)/eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_wire_values
set_routing_layers -signal $signal_layers
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Timing of the release 1.1 database
# ----------------------------------------------------------------
# The bond pads leave the nets for extraction alone, as in the final
# stage; a second read of the database brings them back for the edit.
proc eco_report {eco stage} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
      foreach iterm [$inst getITerms] {
        lappend pads $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  extract_for_timing $::platform/rcx_patterns.rules
  write_spef $eco/route_${stage}.spef
  read_spef $eco/route_${stage}.spef
  report_checks -path_delay max -group_path_count 3 -digits 3 > $eco/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 3 -digits 3 > $eco/reports/${stage}_hold.txt
  report_checks -path_delay max -to [get_ports out_*] -digits 3 > $eco/reports/${stage}_outputs.txt
  report_checks -path_delay max -to [get_pins {u_spi.bit_count*/D u_spi.u_sync_cs_n*/D}] \
    -group_path_count 5 -digits 3 > $eco/reports/${stage}_spi.txt
  report_checks -path_delay max -from [get_pins {u_spi.bit_count*/CLK u_spi.u_sync_cs_n.stage2*/CLK}] \
    -group_path_count 5 -digits 3 >> $eco/reports/${stage}_spi.txt
  report_checks -path_delay max -to [get_pins {u_shot_unit.missed_group_event*/D}] \
    -group_path_count 4 -digits 3 > $eco/reports/${stage}_missed.txt
  report_checks -path_delay min -to [get_pins {u_spi.*/D u_shot_unit.missed_group_event*/D}] \
    -group_path_count 5 -digits 3 > $eco/reports/${stage}_changed_hold.txt
  puts "$stage:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  foreach {iterm net} $pads {
    $iterm connect $net
  }
}
eco_report $eco before

# ----------------------------------------------------------------
# SPI frame start after reset
# ----------------------------------------------------------------
# The cs_n synchronizer now resets to 0 and the bit counter to 56, where
# it ignores a frame's bits. Both stages of the synchronizer and bits 3
# to 5 of the counter change their reset value: the synchronizer's two
# stages are inverted together, so an inverter ahead of the first and
# one behind the second do.
global_route -start_incremental

set new_insts {}
set sync_first  [eco_registers {{u_spi\.u_sync_cs_n\.stage1\$_.*}}]
set sync_second [eco_registers {{u_spi\.u_sync_cs_n\.stage2\$_.*}}]
lappend new_insts [eco_invert_input $sync_first sg13g2_inv_1 eco2_spi_sync_in]
lappend new_insts [eco_invert_output $sync_second sg13g2_inv_2 eco2_spi_sync_out]

set index 3
foreach register [eco_registers {{u_spi\.bit_count\[[3-5]\]\$_.*}}] {
  lappend new_insts [eco_invert_input $register sg13g2_inv_1 eco2_spi_count_in_$index]
  lappend new_insts [eco_invert_output $register sg13g2_inv_2 eco2_spi_count_out_$index]
  incr index
}

# ----------------------------------------------------------------
# Missed groups of links in soft reset
# ----------------------------------------------------------------
# Each missed_group_event register's gate takes the link's soft reset
# through one input. That input moves to the LINK_EN register's output,
# which holds the complement of LINK_EN (the register resets to 1), so
# the gate computes close, LINK_EN and not joined. Where the gate also
# feeds the resync logic, which stays on the link's active state, a copy
# of the gate with the moved input drives the register, through the
# buffers that serve the register alone.
set rewired {}
set copies {}
foreach link {0 1 2 3} {
  set event  [eco_registers [list "u_shot_unit\\.missed_group_event\\\[$link\\\]\\\$_.*"]]
  set reset  [eco_registers [list "u_reset_ctrl\\.link_in_reset\\\[$link\\\]\\\$_.*"]]
  set enable [eco_registers [list "u_top_regs\\.link_enable\\\[$link\\\]\\\$_DFFE_PP1P_"]]
  set gate [eco_driver [[$event findITerm D] getNet]]
  set pins {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [eco_reaches [$iterm getNet] $reset 1]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1} {
    error "ECO: [$gate getName] takes the soft reset of link $link through [llength $pins] inputs"
  }
  set pin [lindex $pins 0]
  set enable_net [[$enable findITerm Q] getNet]
  set pin_name [[$pin getMTerm] getName]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate_output $iterm
    }
  }
  if {[eco_feeds_only [$gate_output getNet] $event]} {
    lappend rewired [$pin getNet] $enable_net
    puts "ECO: [$gate getName]/$pin_name from [[$pin getNet] getName] to [$enable_net getName]"
    $pin disconnect
    $pin connect $enable_net
    continue
  }
  set d_iterm [eco_own_input $event]
  set event_net [eco_new_net eco2_missed_$link]
  set connections {}
  foreach iterm [$gate getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$iterm eq $gate_output} {
      lappend connections $name $event_net
    } elseif {$name eq $pin_name} {
      lappend connections $name $enable_net
    } elseif {[$iterm isInputSignal]} {
      lappend connections $name [$iterm getNet]
    }
  }
  lappend rewired [$d_iterm getNet] $enable_net
  $d_iterm disconnect
  $d_iterm connect $event_net
  lassign [eco_center $event] x y
  set copy [eco_cell [[$gate getMaster] getName] eco2_missed_gate_$link $connections $x $y]
  puts "ECO: copy of [$gate getName] with $pin_name on [$enable_net getName] drives [$event getName]"
  lappend copies $copy
  lappend new_insts $copy
}

puts "ECO cells: [expr {[llength $new_insts] - [llength $copies]}] inverters, [llength $copies] gate copies"
set removed [eco_place $new_insts $fill_cells 30 ECO2_FILLER_]
puts "ECO fill cells taken out: [llength $removed]"
global_connect

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------
set touched $rewired
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
puts "ECO nets rerouted: [eco_reroute $touched]"
global_route -end_incremental
detailed_route -output_drc $eco/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_placement
set antennas [check_antennas -report_file $eco/reports/eco_antennas.txt]
puts "ECO: $antennas antenna violations"

write_db $eco/eco.odb
write_def $eco/final.def
write_verilog $eco/final.v

# ----------------------------------------------------------------
# Extraction and timing after the change
# ----------------------------------------------------------------
eco_report $eco after
file rename -force $eco/route_after.spef $eco/route_typ.spef
report_checks -path_delay max -through [get_pins eco2_*/Y] -group_path_count 5 -digits 3 > $eco/reports/after_eco_paths.txt
report_checks -path_delay min -through [get_pins eco2_*/Y] -group_path_count 5 -digits 3 >> $eco/reports/after_eco_paths.txt
report_design_area
