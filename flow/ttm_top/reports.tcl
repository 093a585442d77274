# ----------------------------------------------------------------
# reports.tcl  Chip slack, clock and capture skew tables
# ----------------------------------------------------------------

set report_clocks {core_clk fe_clk0 fe_clk1 fe_clk2 fe_clk3 rec_clk out_fclk}

# Worst and total negative slack of one path group, late or early
proc group_slack {group delay} {
  set worst ""
  set total 0.0
  with_output_to_variable text {
    report_checks -path_delay $delay -path_group [list $group] -group_path_count 100000 \
      -endpoint_path_count 1 -format end -digits 3
  }
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  if {$worst eq ""} {
    set worst "-"
  }
  return [list $worst $total]
}

# Setup and hold of every path group, one line each
proc slack_table {stage corner file} {
  set groups [concat $::report_clocks [list asynchronous {path delay}]]
  set channel [open $file w]
  puts $channel [format "%-6s %-5s %-13s %9s %11s %9s %11s" stage corner group \
    setup_wns setup_tns hold_wns hold_tns]
  foreach group $groups {
    lassign [group_slack $group max] setup_wns setup_tns
    lassign [group_slack $group min] hold_wns hold_tns
    puts $channel [format "%-6s %-5s %-13s %9s %11.3f %9s %11.3f" $stage $corner $group \
      $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  close $channel
}

# The clock tables read the tree without the derates of the constraints
proc set_derates {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -early $early -$kind
    set_timing_derate -late $late -$kind
  }
}

# Insertion and skew of each clock from its pad, partitions' own
# insertion included
proc clock_table {stage corner file} {
  set channel [open $file w]
  puts $channel [format "%-6s %-5s %-9s %9s %9s %9s" stage corner clock first_ns last_ns skew_ns]
  set_derates 1.0 1.0
  foreach clock [lrange $::report_clocks 0 end-1] {
    with_output_to_variable text {
      report_clock_latency -clock $clock -include_internal_latency -digits 3
    }
    # The registers take the rising edge at their pins, from the falling
    # edge of a link clock
    set source [expr {[string match fe_clk* $clock] ? "fall" : "rise"}]
    set block [string range $text [string first "$source -> rise" $text] end]
    if {[regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n\s*(-?[0-9.]+)\s+skew} $block -> early late skew]} {
      puts $channel [format "%-6s %-5s %-9s %9.3f %9.3f %9.3f" $stage $corner $clock $early $late $skew]
    } else {
      puts $channel [format "%-6s %-5s %-9s %9s %9s %9s" $stage $corner $clock - - -]
    }
  }
  set_derates 0.95 1.05
  close $channel
}

# Spread of the capture registers of each link: the arrival of the
# falling link clock edge at their clock pins
proc capture_table {stage corner file} {
  set channel [open $file w]
  puts $channel [format "%-6s %-5s %-8s %9s %9s %9s" stage corner link first_ns last_ns spread_ns]
  set_derates 1.0 1.0
  foreach link {0 1 2 3} {
    set times {}
    foreach pin [get_pins -quiet "g_link\\\[$link\\\].u_link_rx.*_q*/CLK"] {
      with_output_to_variable text {
        report_arrival -digits 4 $pin
      }
      if {[regexp "\\(fe_clk$link v\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        lappend times [expr {$early - 5.0}] [expr {$late - 5.0}]
      }
    }
    if {[llength $times]} {
      set first [tcl::mathfunc::min {*}$times]
      set last  [tcl::mathfunc::max {*}$times]
      puts $channel [format "%-6s %-5s fe_clk%-2s %9.3f %9.3f %9.3f" $stage $corner $link $first $last \
        [expr {$last - $first}]]
    }
  }
  set_derates 0.95 1.05
  close $channel
}

# ----------------------------------------------------------------
# Input lanes
# ----------------------------------------------------------------

# The pad pin on a port's net, where the board's driver ends
proc port_pad_pin {port} {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]] {
    set cell [get_name [get_property [get_property $pin instance] liberty_cell]]
    if {[string match sg13g2_IOPad* $cell]} {
      return $pin
    }
  }
  error "port $port reaches no pad"
}

proc link_lanes {link} {
  set lanes {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend lanes "fe_lane${link}\[$bit\]"
  }
  lappend lanes fe_valid$link
  return $lanes
}

# Data delay from a lane's pad pin to its capture register, less the
# clock delay from the link clock's pad pin to that register's clock pin,
# for one edge of the data and without derates
proc lane_mismatch {link port edge} {
  set clock_pad [port_pad_pin fe_clk$link]
  set data_pad [get_full_name [port_pad_pin $port]]
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
      -group_path_count 100 -endpoint_path_count 1] {
    set start ""
    foreach point [get_property $end points] {
      if {[get_full_name [get_property $point pin]] eq $data_pad} {
        set start [get_property $point arrival]
      }
    }
    if {$start eq ""} {
      error "the path of $port does not pass its pad pin"
    }
    set data [expr {[get_property [lindex [get_property $end points] end] arrival] - $start}]
    set clock_pin [get_pins -of_objects [get_property [$end pin] instance] -filter "is_register_clock == 1"]
    set clock [expr {[get_property $clock_pin arrival_max_rise] - [get_property $clock_pad arrival_max_fall]}]
    set mismatch [expr {$data - $clock}]
    if {$worst eq "" || abs($mismatch) > abs($worst)} {
      set worst $mismatch
    }
  }
  if {$worst eq ""} {
    error "lane $port reaches no register"
  }
  return $worst
}

# Rise and fall mismatch of every lane of a link, in ns
proc link_mismatches {link} {
  set_derates 1.0 1.0
  set values {}
  foreach port [link_lanes $link] {
    lappend values [lane_mismatch $link $port rise] [lane_mismatch $link $port fall]
  }
  set_derates 0.95 1.05
  return $values
}

# Worst mismatch and spread of each link, and its matching cell kind
proc lane_table {stage corner file} {
  set channel [open $file w]
  puts $channel [format "%-6s %-5s %-5s %-21s %9s %9s %9s %9s" stage corner link match \
    first_ns last_ns worst_ns spread_ns]
  foreach link {0 1 2 3} {
    set values [link_mismatches $link]
    set first [tcl::mathfunc::min {*}$values]
    set last  [tcl::mathfunc::max {*}$values]
    set kinds {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp $::lane_match_cells [plain_name $inst] -> number] && $number == $link} {
        lappend kinds [[$inst getMaster] getName]
      }
    }
    puts $channel [format "%-6s %-5s %-5s %-21s %9.3f %9.3f %9.3f %9.3f" $stage $corner $link \
      [join [lsort -unique $kinds] ,] $first $last [expr {max(abs($first), abs($last))}] [expr {$last - $first}]]
  }
  close $channel
}
