# ----------------------------------------------------------------
# ir.tcl  Static IR drop of the top grid
# ----------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $::env(BEAM_LIB_TYPICAL)
# Build folder, which make passes
set build $::env(TOP_BUILD)
read_db $build/placed.odb
read_sdc constraints/ttm_top_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set supply 1.2
set budget_pct 2.0

# Each partition draws what its routed layout drew at 10% activity and
# the typical corner, until the chip workload gives its own figure.
set beam_power 0.052
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ttm_beam"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $beam_power
  }
}
set_power_activity -global -activity 0.1

file mkdir $build/reports
set worst 0.0
foreach {net pin volts} {VDD vdd 1.2 VSS vss 0.0} {
  # Sources on the supply pin of every core supply pad of the net
  set sources $build/reports/ir_sources_$net.csv
  set file [open $sources w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_IOPad[string totitle [string tolower $net]]"} {
      continue
    }
    set box [[$inst findITerm $pin] getBBox]
    puts $file [format "%.3f, %.3f, 10, %.2f" [ord::dbu_to_microns [$box xCenter]] \
      [ord::dbu_to_microns [$box yCenter]] $volts]
  }
  close $file

  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $sources -voltage_file $build/reports/ir_$net.csv
  }
  puts $text
  if {![regexp {Worstcase IR drop: ([0-9.eE+-]+) V} $text -> drop]} {
    error "no IR drop figure for $net"
  }
  set worst [expr {max($worst, 100.0 * $drop / $supply)}]
}

puts [format "ir: worst static drop %.2f%% of %.2f V, budget %.1f%%" $worst $supply $budget_pct]
if {$worst > $budget_pct} {
  error "the top grid drops more than its share of the IR budget"
}
