# ----------------------------------------------------------------
# check_common.tcl  Inputs and flat chip reading for the checks
# ----------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams    {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# Liberty names of each corner for the cells, the pads and the SRAMs
array set corner_cells {slow slow_1p08V_125C      typ typ_1p20V_25C     fast fast_1p32V_m40C}
array set corner_pads  {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
array set corner_srams {slow slow_1p08V_125C      typ typ_1p20V_25C     fast fast_1p32V_m55C}
array set corner_volts {slow 1.08                 typ 1.20              fast 1.32}

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

# A check that cannot read its inputs fails, with exit status 2.
proc fail {text} {
  puts "FAIL $text"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "missing input: $name is not set"
  }
  return $::env($name)
}

# A path may hold the word CORNER, for files written once a corner
proc input_file {name {corner ""}} {
  set path [string map [list CORNER $corner] [setting $name]]
  if {![file exists $path]} {
    fail "missing input: $path ($name)"
  }
  return $path
}

proc corner_name {} {
  set corner [setting CHECK_CORNER]
  if {![info exists ::corner_cells($corner)]} {
    fail "unknown corner $corner"
  }
  return $corner
}

# The stage of the top that the inputs come from, printed with every table
proc top_stage {} {
  switch -- [setting CHECK_TOP_STAGE] {
    final   { return "final layout, extracted wires" }
    placed  { return "placed database, estimated wires, no clock tree" }
    default { fail "unknown top stage $::env(CHECK_TOP_STAGE)" }
  }
}

# CHECK_FAULTS may name a script that spoils the design once it is read,
# to show that the check fails on it.
proc seed_faults {} {
  if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
    set file [input_file CHECK_FAULTS]
    puts "seeded faults from $file"
    uplevel #0 [list source $file]
  }
}

# ----------------------------------------------------------------
# Tables
# ----------------------------------------------------------------

proc rule {} {
  puts [string repeat - 78]
}

proc row {format args} {
  puts [format $format {*}$args]
}

# Verdict of one figure: PASS or FAIL, and every failure is remembered
set misses 0
proc judge {ok} {
  if {$ok} {
    return PASS
  }
  incr ::misses
  return FAIL
}

proc finish {name} {
  rule
  if {$::misses} {
    puts "FAIL $name: $::misses figures outside their limits"
    exit 1
  }
  puts "PASS $name"
  exit 0
}

proc ns {seconds} {
  expr {$seconds * 1e9}
}

# ----------------------------------------------------------------
# Flat chip
# ----------------------------------------------------------------

proc read_corner_libraries {corner} {
  read_liberty $::platform/lib/sg13g2_stdcell_$::corner_cells($corner).lib
  read_liberty $::platform/lib/sg13g2_io_$::corner_pads($corner).lib
  foreach sram $::srams {
    read_liberty $::kit/sg13g2_sram/lib/${sram}_$::corner_srams($corner).lib
  }
}

# The top's netlist with each partition copy as the partition's own routed
# netlist and parasitics, timed at one corner in one mode. The partition's
# Liberty view is never read, so that its module is linked from Verilog.
proc read_flat_chip {corner mode} {
  set top_netlist  [input_file CHECK_TOP_NETLIST]
  set top_spef     [input_file CHECK_TOP_SPEF $corner]
  set beam_netlist [input_file CHECK_BEAM_NETLIST]
  set beam_spef    [input_file CHECK_BEAM_SPEF $corner]
  set sdc          constraints/ttm_top_$mode.sdc
  if {![file exists $sdc]} {
    fail "missing input: $sdc"
  }

  read_corner_libraries $corner
  read_verilog $top_netlist
  read_verilog $beam_netlist
  link_design ttm_top

  set copies [get_cells -quiet -filter "ref_name == ttm_beam" u_beam*]
  if {[llength $copies] != 4} {
    fail "the top holds [llength $copies] partition copies, not 4"
  }
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $beam_spef
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  puts "top:       [top_stage]"
  puts "top files: $top_netlist $top_spef"
  puts "partition: $beam_netlist $beam_spef, for [join [lmap copy $copies {get_full_name $copy}] {, }]"
  puts "mode $mode, corner $corner ($::corner_cells($corner)), constraints $sdc"
  return $copies
}

proc cell_type {pin_or_instance} {
  if {[catch {get_property $pin_or_instance instance} instance]} {
    set instance $pin_or_instance
  }
  return [get_name [get_property $instance liberty_cell]]
}

# The routed partition alone, at one corner, under the given constraints
proc read_partition {corner sdc} {
  set netlist [input_file CHECK_BEAM_NETLIST]
  set spef    [input_file CHECK_BEAM_SPEF $corner]
  read_corner_libraries $corner
  read_verilog $netlist
  link_design ttm_beam
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "partition: $netlist $spef"
  puts "corner $corner ($::corner_cells($corner)), constraints $sdc"
}

# The chip pin of a port's pad, where the board's driving cell ends
proc pad_pin_of_port {port} {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]] {
    if {[string match sg13g2_IOPad* [cell_type $pin]]} {
      return $pin
    }
  }
  fail "port $port reaches no pad"
}

# ----------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------

# The top's layout, a database or a DEF with the views it was made with
proc read_top_layout {} {
  set layout [input_file CHECK_TOP_LAYOUT]
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    read_lef $::platform/lef/sg13g2_io.lef
    read_lef $::platform/lef/bondpad_70x70.lef
    read_lef [input_file CHECK_BEAM_LEF]
    read_def $layout
  }
  puts "top:       [top_stage], $layout"
  return [ord::get_db_block]
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}
