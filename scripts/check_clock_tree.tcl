# ----------------------------------------------------------------
# check_clock_tree.tcl  Clock insertion and skew through the hierarchy
# ----------------------------------------------------------------

source scripts/check_common.tcl

# The specification's clocking targets
set core_insertion_limit    6.0
set core_skew_limit         0.8
set forward_insertion_limit 3.5
set forward_skew_limit      0.5

set corner [corner_name]
read_flat_chip $corner func
seed_faults

# Insertion is the tree's own delay at this corner, from the chip pin of
# the clock pad to each sink, so the OCV derates are taken off. The
# timing checks keep them.
unset_timing_derate

# Latest and earliest insertion over the clock pins of the given sinks,
# {max max_pin min min_pin}. A register that takes the falling source edge
# sees it through the receiver's inverter as a rising edge at its pin.
proc insertion {clock pins} {
  set pad [pad_pin_of_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set fall_sinks {}
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set fall_sinks [get_full_name $pin] 1
  }
  set latest  ""
  set earliest ""
  foreach pin $pins {
    set name [get_full_name $pin]
    set source [expr {[dict exists $fall_sinks $name] ? "fall" : "rise"}]
    set late  [expr {[get_property $pin arrival_max_rise] - [get_property $pad arrival_max_$source]}]
    set early [expr {[get_property $pin arrival_min_rise] - [get_property $pad arrival_min_$source]}]
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early $name]
    }
  }
  return [concat $latest $earliest]
}

proc clock_sinks {clock} {
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  if {![llength $pins]} {
    fail "clock $clock reaches no register"
  }
  return $pins
}

# Clock pins of the registers that capture a link's lanes and valid
proc capture_sinks {link} {
  set ports [get_ports [list fe_lane${link}[*] fe_valid$link]]
  set found {}
  foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set cell [get_property [$end pin] instance]
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      dict set found [get_full_name $pin] $pin
    }
  }
  if {[dict size $found] < [llength $ports]} {
    fail "link $link: [dict size $found] capture registers for [llength $ports] lanes"
  }
  return [dict values $found]
}

set details {}
rule
row "%-9s %-9s %6s %9s %9s %7s %9s %7s  %s" clock sinks count "ins. min" "ins. max" limit "skew" limit verdict
rule

set core [clock_sinks core_clk]
lassign [insertion core_clk $core] late late_pin early early_pin
set macros [llength [lsearch -all -glob [lmap pin $core {cell_type $pin}] RM_*]]
row "%-9s %-9s %6d %9.3f %9.3f %7.1f %9.3f %7.1f  %s" core_clk all [llength $core] $early $late \
  $core_insertion_limit [expr {$late - $early}] $core_skew_limit \
  [judge [expr {$late <= $core_insertion_limit && $late - $early <= $core_skew_limit}]]
set pad [pad_pin_of_port core_clk]
lappend details "core_clk latest  $late_pin" "core_clk earliest $early_pin" \
  "core_clk sinks include $macros SRAM clock pins" \
  [format "core_clk reaches the chip pin %.3f ns after its edge, through the board's driving cell (not counted)" \
    [get_property $pad arrival_max_rise]]

foreach link {0 1 2 3} {
  set clock fe_clk$link
  set sinks [clock_sinks $clock]
  set captures [capture_sinks $link]
  lassign [insertion $clock $sinks] late late_pin early early_pin
  lassign [insertion $clock $captures] capture_late - capture_early -
  row "%-9s %-9s %6d %9.3f %9.3f %7.1f %9s %7s  %s" $clock all [llength $sinks] $early $late \
    $forward_insertion_limit - - [judge [expr {$late <= $forward_insertion_limit}]]
  row "%-9s %-9s %6d %9.3f %9.3f %7s %9.3f %7.1f  %s" $clock capture [llength $captures] \
    $capture_early $capture_late - [expr {$capture_late - $capture_early}] $forward_skew_limit \
    [judge [expr {$capture_late - $capture_early <= $forward_skew_limit}]]
  lappend details "$clock latest  $late_pin"
}
rule
foreach line $details {
  puts $line
}
finish "clock tree, corner $corner"
