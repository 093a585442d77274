# ----------------------------------------------------------------
# cts.tcl  Chip clock trees and slow-corner timing repair
# ----------------------------------------------------------------

source flow/ttm_top/settings.tcl
read_timing slow
read_db $build/placed.odb
read_sdc $func_sdc
read_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
file mkdir $build/reports

set block [ord::get_db_block]

# The pad cell on a port
proc pad_of {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad cell"
}

# The driver of a net, and a new placed cell
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc add_cell {master name x y} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# ----------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------
# Leaf clusters of eight sinks at most, because the library's fanout
# limit binds clock nets too. The core tree runs from the north pad to
# the partitions' clock pins, the clock gates of the output FIFO and
# the top's registers; the partitions' own insertion, from their timing
# views, is taken into the balance. Each link clock gets its own small
# tree behind the clock wrapper's inverter, and rec_clk one over the
# output registers at their pads.
#
# With an output branch, the output registers and out_fclk's delay cells
# are moved behind one buffer before the trees are built, so that both
# clock arrivals share every cell above it at each corner. The tree
# builder treats that buffer like a gate, and a copy of it would split
# the branch, so no gate of the clock network is copied.
set cts_options {}
if {$output_branch} {
  set branch_registers {}
  set branch_ports [list out_valid]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend branch_ports "out_data\[$bit\]"
  }
  foreach port $branch_ports {
    set register [[driver_of [[[pad_of $port] findITerm c2p] getNet]] getInst]
    while {![string match sg13g2_*df* [[$register getMaster] getName]]} {
      set register [[driver_of [[$register findITerm A] getNet]] getInst]
    }
    lappend branch_registers $register
  }
  # The first delay cell is the one that no other delay cell drives
  foreach inst [$block getInsts] {
    if {[string match u_forward_delay.gen_stage* [plain_name $inst]]} {
      set source [[driver_of [[$inst findITerm A] getNet]] getInst]
      if {![string match u_forward_delay.gen_stage* [plain_name $source]]} {
        set forward_first $inst
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach register $branch_registers {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $branch_registers]
  set branch [add_cell $output_branch_cell rec_clk_output_branch [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set branch_net [odb::dbNet_create $block rec_clk_output]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect [[$forward_first findITerm A] getNet]
  [$branch findITerm X] connect $branch_net
  foreach pin [concat [lmap register $branch_registers {$register findITerm CLK}] [list [$forward_first findITerm A]]] {
    $pin disconnect
    $pin connect $branch_net
  }
  global_connect
  detailed_placement
  puts "cts: [$branch getName] drives $count output registers and [plain_name $forward_first]"
  lappend cts_options -no_gate_clones
}
clock_tree_synthesis {*}$cts_options -sink_clustering_size 8 -max_skew $clock_max_skew -max_slew $clock_max_slew

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Output window
# ----------------------------------------------------------------
# The window of plus or minus 1.0 ns leaves each pin about 0.1 ns
# either way at the slow corner, so every output way is built alike by
# hand: one kind of register, whose Q sees only two buffers beside it,
# one to the pad and one to the register's other loads. The cells and
# nets of these ways and of out_fclk are kept from repair, which would
# time them with a clock as data.
set window_cells {}
set window_nets {}
set pad_buffers {}
set forward_cells {}
set ports [list out_valid]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend ports "out_data\[$bit\]"
}
foreach port $ports {
  set c2p [[pad_of $port] findITerm c2p]
  set register [[driver_of [$c2p getNet]] getInst]
  set between {}
  while {![string match sg13g2_sdf* [[$register getMaster] getName]]} {
    lappend between $register
    set register [[driver_of [[$register findITerm A] getNet]] getInst]
  }
  $register swapMaster [[ord::get_db] findMaster $output_register]
  set data [[$register findITerm Q] getNet]
  set name [$register getName]
  lassign [$register getLocation] x y

  # The register's other loads move behind a buffer of their own
  $c2p disconnect
  set rest [odb::dbNet_create $block "${name}_rest"]
  foreach iterm [$data getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $rest
    }
  }
  set fanout [add_cell sg13g2_buf_1 "${name}_rest_buffer" $x $y]
  [$fanout findITerm A] connect $data
  [$fanout findITerm X] connect $rest

  set pad_net [odb::dbNet_create $block "${name}_pad"]
  set driver [add_cell $pad_driver "${name}_pad_buffer" $x $y]
  [$driver findITerm A] connect $data
  [$driver findITerm X] connect $pad_net
  $c2p connect $pad_net

  # Repeaters left without a load go
  foreach cell $between {
    set out [[$cell findITerm X] getNet]
    if {[llength [$out getITerms]] <= 1 && ![llength [$out getBTerms]]} {
      [$cell findITerm A] disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
    }
  }
  lappend window_cells $register $driver $fanout
  lappend window_nets $data $pad_net
  lappend pad_buffers $driver
}
foreach inst [$block getInsts] {
  if {[string match u_forward_delay.gen_stage* [plain_name $inst]]} {
    lappend window_cells $inst
    lappend window_nets [[$inst findITerm X] getNet]
    lappend forward_cells $inst
  }
}
global_connect
set_dont_touch [lmap cell $window_cells {get_cells [$cell getName]}]
set_dont_touch [lmap net $window_nets {get_nets [$net getName]}]
detailed_placement

# The port budgets now follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Lane matching
# ----------------------------------------------------------------
# Each link's matching cells take the delay cell kind that brings the
# worst rise or fall mismatch of its lanes nearest zero on the built
# tree. The link trees differ, so every link is tuned alone.
source flow/ttm_top/reports.tcl
set match_cells {}
foreach inst [$block getInsts] {
  if {[regexp $lane_match_cells [plain_name $inst] -> link]} {
    dict lappend match_cells $link $inst
  }
}
# The cells stay kept from repair, so each swap lifts that for a moment
proc swap_kept {cells master} {
  foreach inst $cells {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
foreach link {0 1 2 3} {
  set best ""
  foreach master $match_masters {
    swap_kept [dict get $match_cells $link] $master
    set values [link_mismatches $link]
    set worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
    puts [format "cts: link %d with %-21s worst mismatch %6.3f ns" $link $master $worst]
    if {$best eq "" || $worst < [lindex $best 1]} {
      set best [list $master $worst]
    }
  }
  swap_kept [dict get $match_cells $link] [lindex $best 0]
  puts "cts: link $link matches with [lindex $best 0]"
}

# ----------------------------------------------------------------
# Output window, tuned on the tree
# ----------------------------------------------------------------
# The window moves by 0.1 to 0.3 ns with the rec_clk leaves from one
# placement to the next. out_fclk's delay cell and each pin's pad driver
# take the kinds that leave the output pins the most margin, judged with
# this one corner loaded as sign-off times it: the least of a pin's
# setup and hold slack and of its place in the window, where the shared
# rec_clk buffers earn no credit, since the clock is the data here.
proc pin_margin {port} {
  set fclk [get_ports out_fclk]
  set margins {}
  foreach edge {rise fall} {
    set early [expr {[get_property [get_ports $port] arrival_min_$edge] - [get_property $fclk arrival_max_rise]}]
    set late  [expr {[get_property [get_ports $port] arrival_max_$edge] - [get_property $fclk arrival_min_rise]}]
    lappend margins [expr {$::output_window + $early}] [expr {$::output_window - $late}]
  }
  foreach delay {max min} {
    foreach end [find_timing_paths -to [get_ports $port] -path_delay $delay] {
      lappend margins [expr {[$end slack] * 1e9}]
    }
  }
  return [tcl::mathfunc::min {*}$margins]
}

# Each pin's driver kind for the present out_fclk, and the least margin
proc choose_drivers {} {
  set worst ""
  set kinds {}
  foreach port $::ports buffer $::pad_buffers {
    set best ""
    foreach driver $::pad_drivers {
      swap_kept [list $buffer] $driver
      set margin [pin_margin $port]
      if {$best eq "" || $margin > [lindex $best 1]} {
        set best [list $driver $margin]
      }
    }
    swap_kept [list $buffer] [lindex $best 0]
    lappend kinds [lindex $best 0]
    if {$worst eq "" || [lindex $best 1] < $worst} {
      set worst [lindex $best 1]
    }
  }
  return [list $worst $kinds]
}

# The tree gives out_fclk's delay cell a leaf of its own, whose delay
# follows no register's. The cell may instead join the leaf of one of
# the output registers, so that out_fclk and those pins leave from one
# net; each leaf is tried with each kind of cell.
set forward_input [[lindex $forward_cells 0] findITerm A]
set tree_leaf [$forward_input getNet]
set leaves [list $tree_leaf]
foreach register $window_cells {
  if {[string match sg13g2_sdf* [[$register getMaster] getName]]} {
    set leaf [[$register findITerm CLK] getNet]
    if {$leaf ni $leaves} {
      lappend leaves $leaf
    }
  }
}

# On an output branch the cell may also join any net of the branch above
# the leaves that carries the clock unchanged (an even number of
# inverters below the branch buffer), which gives it steps of one tree
# cell's delay between those of the delay cells.
if {$output_branch} {
  set queue [list [list [$block findNet rec_clk_output] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {!$inverted && $net ni $leaves} {
      lappend leaves $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} continue
      set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]]
      if {[$output getNet] eq "NULL"} continue
      set flip [expr {[string match sg13g2_inv_* [$master getName]] ? !$inverted : $inverted}]
      lappend queue [list [$output getNet] $flip]
    }
  }
}

proc move_forward_input {leaf} {
  set cell [$::forward_input getInst]
  $cell setDoNotTouch 0
  $::forward_input disconnect
  $::forward_input connect $leaf
  $cell setDoNotTouch 1
  estimate_parasitics -placement
}

set best ""
foreach leaf $leaves {
  move_forward_input $leaf
  foreach forward $forward_delays {
    swap_kept $forward_cells $forward
    lassign [choose_drivers] worst kinds
    set counts [lmap driver $pad_drivers {llength [lsearch -all -exact $kinds $driver]}]
    puts [format "cts: out_fclk from %-40s delay %-21s drivers %-12s least margin %6.3f ns" \
      [$leaf getName] $forward [join $counts /] $worst]
    if {$best eq "" || $worst > [lindex $best 3]} {
      set best [list $leaf $forward $kinds $worst]
    }
  }
}
lassign $best leaf forward kinds worst
move_forward_input $leaf
swap_kept $forward_cells $forward
foreach buffer $pad_buffers driver $kinds {
  swap_kept [list $buffer] $driver
}
puts [format "cts: out_fclk from %s, delay %s, least margin %.3f ns" [$leaf getName] $forward $worst]
foreach port $ports driver $kinds {
  puts "cts: $port pad driver $driver"
}

# A leaf buffer left without a load goes, and so does a parent that it
# leaves without one
set net $tree_leaf
while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]
       && [[lindex [$net getITerms] 0] isOutputSignal]} {
  set buffer [[lindex [$net getITerms] 0] getInst]
  set input [[$buffer findITerm A] getNet]
  puts "cts: [$buffer getName] left without a load goes"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  set net $input
}
detailed_placement

# ----------------------------------------------------------------
# Timing repair, slow corner
# ----------------------------------------------------------------
# scan_en is freed here, so that the shift paths get hold repair; the
# sign-off modes hold it by case analysis. The fast corner is repaired
# in a session of its own (cts_fast.tcl), so that out_fclk, a clock
# that is also data, is timed with one corner loaded.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------
# Reports, slow corner
# ----------------------------------------------------------------
estimate_parasitics -placement
slack_table   cts slow $build/reports/cts_slow_slack.txt
clock_table   cts slow $build/reports/cts_slow_clocks.txt
capture_table cts slow $build/reports/cts_slow_capture.txt
lane_table    cts slow $build/reports/cts_slow_lanes.txt
report_checks -path_delay max -group_path_count 3 -digits 3 > $build/reports/cts_slow_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $build/reports/cts_slow_hold.txt
foreach table {slack clocks capture lanes} {
  puts [read [open $build/reports/cts_slow_$table.txt]]
}
report_design_area

write_db $build/cts.odb
