# ----------------------------------------------------------------
# synth.tcl  Synthesis of one level to a gate netlist
# ----------------------------------------------------------------

lassign $argv top file_list sdc out threads
set macro_libs [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $threads

# Libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Clock gates and the hold cell are only instantiated, and pads never
# stand in for buffers. sg13g2_dfrbp_2 is barred as in the platform.
set_dont_use -quiet {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers pair by name with the RTL and store its polarity, so the
# sign-off register check and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set list [open $file_list]
set files [split [string trim [read $list]] "\n"]
close $list
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v
