# ----------------------------------------------------------------
# check_pin_margins.tcl  Lane, output and SPI pin margins per corner
# ----------------------------------------------------------------

source scripts/check_common.tcl

# The specification's pin targets
set mismatch_limit 0.8
set spread_limit   0.6
set window_limit   1.0
set latency_limit  35.0
# Window that the lanes' input delays leave either side of the falling
# edge; a lane's setup and hold slack is its margin within it
set lane_window    1.8

set corner [corner_name]
read_flat_chip $corner func
seed_faults

proc lanes_of_link {link} {
  set lanes {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend lanes "fe_lane${link}\[$bit\]"
  }
  lappend lanes fe_valid$link
  return $lanes
}

# The path from a port, by the port's transition, to each register that
# it reaches; every lane must reach one.
proc lane_paths {port delay edge} {
  set ends [find_timing_paths -from [get_ports $port] -${edge}_from [get_ports $port] -path_delay $delay \
    -group_path_count 100 -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "lane $port reaches no register"
  }
  return $ends
}

# ----------------------------------------------------------------
# Slack of each lane and output, with the constraints' derates
# ----------------------------------------------------------------

# Worst setup and hold slack over a port's paths, both transitions
proc port_slacks {port direction} {
  set worst {}
  foreach {delay check} {max setup min hold} {
    set least ""
    foreach edge {rise fall} {
      if {$direction eq "in"} {
        set ends [lane_paths $port $delay $edge]
      } else {
        set ends [find_timing_paths -to [get_ports $port] -${edge}_to [get_ports $port] -path_delay $delay]
      }
      foreach end $ends {
        set slack [ns [$end slack]]
        if {$least eq "" || $slack < $least} {
          set least $slack
        }
      }
    }
    if {$least eq ""} {
      fail "$port has no $check check"
    }
    lappend worst $least
  }
  return $worst
}

array set slacks {}
foreach link {0 1 2 3} {
  foreach port [lanes_of_link $link] {
    set slacks($port) [port_slacks $port in]
  }
}
set outputs out_valid
for {set bit 0} {$bit < 16} {incr bit} {
  lappend outputs "out_data\[$bit\]"
}
foreach port $outputs {
  set slacks($port) [port_slacks $port out]
}

# ----------------------------------------------------------------
# Output window, with the constraints' derates
# ----------------------------------------------------------------

# The switching time of a pin against the out_fclk rising edge at its pin,
# launched by one rec_clk edge: late data against the early forwarded
# clock, early data against the late one. The shared rec_clk buffers get
# no credit, since the clock is itself the data here.
set fclk_pin [get_ports out_fclk]
set fclk_late  [get_property $fclk_pin arrival_max_rise]
set fclk_early [get_property $fclk_pin arrival_min_rise]

array set offsets {}
foreach port $outputs {
  foreach edge {rise fall} {
    set late  [get_property [get_ports $port] arrival_max_$edge]
    set early [get_property [get_ports $port] arrival_min_$edge]
    set offsets($port,$edge) [list [expr {$early - $fclk_late}] [expr {$late - $fclk_early}]]
  }
}

# ----------------------------------------------------------------
# spi_miso latency, with the constraints' derates
# ----------------------------------------------------------------

# spi_miso follows spi_sclk through core_clk registers, so its time after
# the spi_sclk edge at the pins is taken in parts. The first is the time
# from the pin after which every core_clk source edge captures the edge
# in the first synchronizer register: the late data at D and the setup
# time, less the early clock at that register. The SPI inputs' max delay
# ignores clock latency, so the clock arrival is taken on its own.
proc register_clock_pin {instance} {
  return [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]
}

set sclk_port [get_ports spi_sclk]
set first_register ""
array set sclk_parts {}
foreach edge {rise fall} {
  set registers {}
  foreach end [find_timing_paths -from $sclk_port -${edge}_from $sclk_port -path_delay max \
    -group_path_count 100 -endpoint_path_count 1] {
    set instance [get_property [$end pin] instance]
    if {[llength [register_clock_pin $instance]]} {
      lappend registers $instance
      set sclk_end $end
    }
  }
  if {[llength $registers] != 1} {
    fail "spi_sclk reaches [llength $registers] registers by its $edge, not one"
  }
  set register [lindex $registers 0]
  if {$first_register eq ""} {
    set first_register $register
  } elseif {[get_full_name $register] ne [get_full_name $first_register]} {
    fail "spi_sclk reaches another register by each edge"
  }

  # The board's driving cell is left out: the edge counts from the pin.
  set points [get_property $sclk_end points]
  set pin_point [lindex $points 0]
  if {[get_full_name [get_property $pin_point pin]] ne "spi_sclk"} {
    fail "the path of spi_sclk does not start at its pin"
  }
  set data  [expr {[get_property [lindex $points end] arrival] - [get_property $pin_point arrival]}]
  set setup [ns [$sclk_end margin]]
  set clock [get_property [register_clock_pin $first_register] arrival_min_rise]
  set sclk_parts($edge) [list $data $setup [expr {-$clock}] [expr {$data + $setup - $clock}]]
}

# Late arrival at the spi_miso pin from the core_clk source edge that
# launches its register
set miso_port [get_ports spi_miso]
set launch_register ""
array set miso_arrival {}
foreach edge {rise fall} {
  set ends [find_timing_paths -to $miso_port -${edge}_to $miso_port -path_delay max]
  if {![llength $ends]} {
    fail "spi_miso has no $edge path from a register"
  }
  set end [lindex $ends 0]
  set register [get_property [get_property $end startpoint] instance]
  if {![llength [register_clock_pin $register]]} {
    fail "spi_miso is not launched by a register"
  }
  if {$launch_register eq ""} {
    set launch_register $register
  } elseif {[get_full_name $register] ne [get_full_name $launch_register]} {
    fail "spi_miso is launched by another register on each edge"
  }
  set miso_arrival($edge) [get_property [lindex [get_property $end points] end] arrival]
}

# The registers from the first synchronizer stage to the one that drives
# spi_miso, each reached from the last within one core_clk edge. Only D
# pins count, since paths into the scan data pins stay timed with scan_en
# low and would give a shorter chain.
proc next_registers {instance} {
  set registers {}
  foreach end [find_timing_paths -from [register_clock_pin $instance] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$end pin]
    set register [get_property $pin instance]
    if {[get_name $pin] eq "D" && [llength [register_clock_pin $register]]} {
      lappend registers $register
    }
  }
  return $registers
}

set register_chain ""
set chains [list [list $first_register]]
array set reached [list [get_full_name $first_register] 1]
for {set hop 1} {$hop <= 4 && $register_chain eq ""} {incr hop} {
  set longer {}
  foreach path $chains {
    foreach register [next_registers [lindex $path end]] {
      set name [get_full_name $register]
      if {[info exists reached($name)]} {
        continue
      }
      set reached($name) 1
      lappend longer [concat $path [list $register]]
      if {$name eq [get_full_name $launch_register]} {
        set register_chain [lindex $longer end]
      }
    }
  }
  set chains $longer
}
if {$register_chain eq ""} {
  fail "[get_full_name $launch_register] is not within 4 core_clk edges of [get_full_name $first_register]"
}

# One core_clk period for each register on the chain: the spi_sclk edge
# can just miss the first register's capture edge, and each register
# after it takes one edge more. Only a falling spi_sclk moves spi_miso,
# but the later of the two edges is taken.
set core_period [get_property [get_clocks core_clk] period]
set core_edges  [llength $register_chain]
set capture_late [expr {max([lindex $sclk_parts(rise) 3], [lindex $sclk_parts(fall) 3])}]
array set miso_latency {}
foreach edge {rise fall} {
  set miso_latency($edge) [expr {$capture_late + $core_edges * $core_period + $miso_arrival($edge)}]
}

# ----------------------------------------------------------------
# Lane mismatch, without derates
# ----------------------------------------------------------------

# Data delay from the lane's chip pin to the capture register's D, less
# the clock delay from the clock's chip pin to that register's clock pin,
# for rising and for falling data. The derates belong to the slack above.
unset_timing_derate

# One value for each capture register that the lane reaches
proc lane_mismatches {port edge} {
  set link [string index [regsub {^fe_(lane|valid)} $port ""] 0]
  set clock_pad [pad_pin_of_port fe_clk$link]
  set data_pad [get_full_name [pad_pin_of_port $port]]
  set values {}
  foreach end [lane_paths $port max $edge] {
    set points [get_property $end points]
    set start ""
    foreach point $points {
      if {[get_full_name [get_property $point pin]] eq $data_pad} {
        set start [get_property $point arrival]
      }
    }
    if {$start eq ""} {
      fail "the path of $port does not pass its pad pin"
    }
    set data [expr {[get_property [lindex $points end] arrival] - $start}]
    set clock_pin [get_pins -of_objects [get_property [$end pin] instance] -filter "is_register_clock == 1"]
    set clock [expr {[get_property $clock_pin arrival_max_rise] - [get_property $clock_pad arrival_max_fall]}]
    lappend values [expr {$data - $clock}]
  }
  return $values
}

proc farthest {values} {
  set worst ""
  foreach value $values {
    if {$worst eq "" || abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}

# ----------------------------------------------------------------
# Margin table
# ----------------------------------------------------------------

# One line for each pin or link: its figures, and the worst of its
# margins with that figure's name and limit. The table goes to CHECK_OUT
# where that is set, beside the logs.
set table_lines {}
proc table_row {pin kind figures margins} {
  set worst ""
  foreach {name limit margin} $margins {
    if {$worst eq "" || $margin < [lindex $worst 2]} {
      set worst [list $name $limit $margin]
    }
  }
  lassign $worst name limit margin
  set cells [list $::corner $pin $kind]
  foreach figure $figures {
    if {$figure ne ""} {
      set figure [format %.4f $figure]
    }
    lappend cells $figure
  }
  lappend cells $name [format %.1f $limit] [format %.4f $margin] [expr {$margin >= 0.0 ? "pass" : "fail"}]
  lappend ::table_lines [join $cells ,]
}

proc write_table {} {
  if {![info exists ::env(CHECK_OUT)] || $::env(CHECK_OUT) eq ""} {
    return
  }
  file mkdir $::env(CHECK_OUT)
  set file [file join $::env(CHECK_OUT) pin_margins_$::corner.csv]
  set channel [open $file.part w]
  puts $channel "corner,pin,kind,setup_ns,hold_ns,rise_min_ns,rise_max_ns,fall_min_ns,fall_max_ns,spread_ns,worst,limit_ns,margin_ns,verdict"
  puts $channel [join $::table_lines "\n"]
  close $channel
  file rename -force $file.part $file
  puts "table:     $file"
}

# ----------------------------------------------------------------
# Input lanes
# ----------------------------------------------------------------

puts ""
puts "Input lanes: clock-to-data mismatch, pin to capture register (limit +/-$mismatch_limit ns),"
puts "spread within a link (limit $spread_limit ns), and setup and hold slack of the lane."
rule
row "%-13s %9s %9s %9s %9s %9s  %s" lane "rise (ns)" "fall (ns)" margin "setup" "hold" verdict
rule
foreach link {0 1 2 3} {
  set values {}
  foreach port [lanes_of_link $link] {
    set rise_values [lane_mismatches $port rise]
    set fall_values [lane_mismatches $port fall]
    set rise [farthest $rise_values]
    set fall [farthest $fall_values]
    lappend values $rise $fall
    set margin [expr {$mismatch_limit - max(abs($rise), abs($fall))}]
    lassign $slacks($port) setup hold
    row "%-13s %+9.3f %+9.3f %9.3f %9.3f %9.3f  %s" $port $rise $fall $margin $setup $hold \
      [judge [expr {$margin >= 0.0}]]
    set ranges {}
    foreach edge_values [list $rise_values $fall_values] {
      lappend ranges [tcl::mathfunc::min {*}$edge_values] [tcl::mathfunc::max {*}$edge_values]
    }
    table_row $port lane [list $setup $hold {*}$ranges ""] \
      [list setup $lane_window $setup hold $lane_window $hold \
        rise $mismatch_limit [expr {$mismatch_limit - abs($rise)}] \
        fall $mismatch_limit [expr {$mismatch_limit - abs($fall)}]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  row "%-13s %9s %9.3f %9.3f %9s %9s  %s" "link $link" spread $spread [expr {$spread_limit - $spread}] "" "" \
    [judge [expr {$spread <= $spread_limit}]]
  table_row "link $link" link [list "" "" "" "" "" "" $spread] [list spread $spread_limit [expr {$spread_limit - $spread}]]
  rule
}

# ----------------------------------------------------------------
# Output pins
# ----------------------------------------------------------------

puts ""
puts "Output pins: switching time against the out_fclk rising edge at the pins,"
puts "early and late (window +/-$window_limit ns), and setup and hold slack of the pin."
rule
row "%-13s %-5s %9s %9s %9s %9s %9s  %s" pin edge "early" "late" margin setup hold verdict
rule
foreach port $outputs {
  lassign $slacks($port) setup hold
  foreach edge {rise fall} {
    lassign $offsets($port,$edge) early late
    set margin [expr {min($window_limit + $early, $window_limit - $late)}]
    row "%-13s %-5s %+9.3f %+9.3f %9.3f %9.3f %9.3f  %s" $port $edge $early $late $margin $setup $hold \
      [judge [expr {$margin >= 0.0}]]
  }
  lassign $offsets($port,rise) rise_early rise_late
  lassign $offsets($port,fall) fall_early fall_late
  table_row $port output [list "" "" $rise_early $rise_late $fall_early $fall_late ""] \
    [list "rise early" $window_limit [expr {$window_limit + $rise_early}] \
      "rise late" $window_limit [expr {$window_limit - $rise_late}] \
      "fall early" $window_limit [expr {$window_limit + $fall_early}] \
      "fall late" $window_limit [expr {$window_limit - $fall_late}]]
}
puts "out_fclk rising at its pin: early [format %.3f $fclk_early] ns, late [format %.3f $fclk_late] ns after the rec_clk edge"

# ----------------------------------------------------------------
# spi_miso latency
# ----------------------------------------------------------------

puts ""
puts "spi_miso: valid time after an spi_sclk edge at the pins (limit $latency_limit ns), from"
puts "the later spi_sclk edge's capture, $core_edges core_clk periods and the spi_miso launch."
puts "Registers on the path:"
foreach register $register_chain {
  puts "  [get_full_name $register]"
}
rule
row "%-38s %9s %9s" part "rise (ns)" "fall (ns)"
rule
foreach {name index} {
  "spi_sclk pin to D, late"              0
  "setup time"                           1
  "less early clock at first register"   2
  "spi_sclk pin to capture edge"         3
} {
  row "%-38s %+9.3f %+9.3f" $name [lindex $sclk_parts(rise) $index] [lindex $sclk_parts(fall) $index]
}
set periods [expr {$core_edges * $core_period}]
row "%-38s %+9.3f %+9.3f" "$core_edges core_clk periods" $periods $periods
row "%-38s %+9.3f %+9.3f" "core_clk edge to spi_miso pin, late" $miso_arrival(rise) $miso_arrival(fall)
rule
row "%-13s %-5s %9s %9s  %s" pin edge latency margin verdict
rule
foreach edge {rise fall} {
  set margin [expr {$latency_limit - $miso_latency($edge)}]
  row "%-13s %-5s %9.3f %9.3f  %s" spi_miso $edge $miso_latency($edge) $margin [judge [expr {$margin >= 0.0}]]
}
table_row spi_miso latency [list "" "" "" $miso_latency(rise) "" $miso_latency(fall) ""] \
  [list "rise latency" $latency_limit [expr {$latency_limit - $miso_latency(rise)}] \
    "fall latency" $latency_limit [expr {$latency_limit - $miso_latency(fall)}]]
write_table
finish "pin margins, corner $corner"
