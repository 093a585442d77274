# ----------------------------------------------------------------
# check_ir_split.tcl  Static IR drop of each level against its share
# ----------------------------------------------------------------

source scripts/check_common.tcl

# The specification's IR budget, shared between the levels because their
# drops add
set share(ttm_top)  2.0
set share(ttm_beam) 1.0
set rail_limit      3.0

# Both levels are solved at the typical corner with 10% activity on every
# net, until the chip workload gives each instance its own power. The
# partition's copies at the top draw what the partition's own run drew.
set corner   typ
set activity 0.1
set supply   $corner_volts($corner)
set level    [setting CHECK_LEVEL]
set figures  [setting CHECK_IR_FIGURES]

# Worst drop in percent of the supply and the total power of a net
proc solve {net arguments} {
  with_output_to_variable text {
    analyze_power_grid -net $net {*}$arguments
  }
  if {![regexp {Worstcase IR drop: *([-0-9.eE+]+) V} $text -> drop] ||
      ![regexp {Total power *: *([-0-9.eE+]+) W} $text -> power]} {
    puts $text
    fail "no drop or power figure for $net in the solver's report"
  }
  list [expr {100.0 * $drop / $::supply}] $power
}

read_liberty $platform/lib/sg13g2_stdcell_$corner_cells($corner).lib
switch -- $level {
  ttm_beam {
    foreach sram $srams {
      read_liberty $kit/sg13g2_sram/lib/${sram}_$corner_srams($corner).lib
    }
    set layout [input_file CHECK_BEAM_DB]
    read_db $layout
    set ::clock_tree_built 1
    read_sdc constraints/ttm_beam_func.sdc
    set_propagated_clock [all_clocks]
    read_spef [input_file CHECK_BEAM_SPEF typ]
    set_power_activity -global -activity $activity

    # The parent feeds every supply pin, the TopMetal1 stripes
    set file [open $figures w]
    foreach net {VDD VSS} {
      lassign [solve $net -fed_at_ports] drop power
      puts $file "$net $drop $power"
    }
    close $file
    puts "partition: $layout, fed at its supply pins"
  }
  ttm_top {
    read_liberty $platform/lib/sg13g2_io_$corner_pads($corner).lib
    read_liberty [input_file CHECK_BEAM_LIB_TYPICAL]
    set block [read_top_layout]
    set ::clock_tree_built 1
    read_sdc constraints/ttm_top_func.sdc
    set_propagated_clock [all_clocks]
    # The flow extracts the top at the slow and fast corners only, and the
    # slow corner's wires, the larger, stand in at typical.
    if {$::env(CHECK_TOP_STAGE) eq "final"} {
      read_spef [input_file CHECK_TOP_SPEF slow]
    } else {
      source $platform/setRC.tcl
      estimate_parasitics -placement
    }
    set_power_activity -global -activity $activity

    # The partition's own figures, from its run before this one
    set file [open [input_file CHECK_IR_FIGURES]]
    foreach line [split [string trim [read $file]] "\n"] {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      if {![regexp {^(VDD|VSS) ([-0-9.eE+]+) ([-0-9.eE+]+)$} $line -> net drop power]} {
        fail "unparsed line in $figures: $line"
      }
      set beam($net) [list $drop $power]
    }
    close $file
    if {![info exists beam(VDD)] || ![info exists beam(VSS)]} {
      fail "$figures lacks a rail"
    }
    set beam_power [lindex $beam(VDD) 1]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "ttm_beam"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $beam_power
      }
    }

    # Sources on the supply pin of every core supply pad of the rail
    set folder [setting CHECK_OUT]
    file mkdir $folder
    rule
    row "%-5s %-22s %10s %10s %8s  %s" rail level "power (W)" "drop (%)" limit verdict
    rule
    foreach {net pin volts pad} {VDD vdd 1.2 sg13g2_IOPadVdd VSS vss 0.0 sg13g2_IOPadVss} {
      set sources $folder/ir_sources_$net.csv
      set file [open $sources w]
      set pads 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $pad} {
          set box [[$inst findITerm $pin] getBBox]
          puts $file [format "%.3f, %.3f, 10, %.2f" [microns [$box xCenter]] [microns [$box yCenter]] $volts]
          incr pads
        }
      }
      close $file
      if {!$pads} {
        fail "no $pad pad feeds $net"
      }
      lassign [solve $net [list -vsrc $sources]] top_drop top_power
      lassign $beam($net) beam_drop beam_power
      row "%-5s %-22s %10.4f %10.3f %8.1f  %s" $net "ttm_top, $pads pads" $top_power $top_drop $share(ttm_top) \
        [judge [expr {$top_drop <= $share(ttm_top)}]]
      row "%-5s %-22s %10.4f %10.3f %8.1f  %s" $net "ttm_beam, at its pins" $beam_power $beam_drop $share(ttm_beam) \
        [judge [expr {$beam_drop <= $share(ttm_beam)}]]
      row "%-5s %-22s %10s %10.3f %8.1f  %s" $net "sum" "" [expr {$top_drop + $beam_drop}] $rail_limit \
        [judge [expr {$top_drop + $beam_drop <= $rail_limit}]]
    }
    puts "corner $corner ($corner_cells($corner)), $supply V, activity $activity on every net"
    finish "IR drop split"
  }
  default {
    fail "unknown level $level"
  }
}
