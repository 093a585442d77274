# ----------------------------------------------------------------
# measure_estimates.tcl  Node loop and partition tree against the plan
# ----------------------------------------------------------------
# Measures two planning estimates of the specification (section 12) on
# the final layout at one corner, mode func: the merge node's compare,
# select and pop loop, and the partition's own clock tree.
#
# Node loop. A node compares the keys of its two inputs and pops the one
# it takes. The two inputs' sources meet only in the node, so a path from
# a register of one source to a register of the other runs through the
# node's compare, select and pop. The loop delay is the longest such path
# from the launching register's clock pin to the capturing register's
# data pin, plus that register's setup time: the clock period that the
# loop would need with an ideal clock. It is measured for every node of
# the partition (two leaves and the root) and of the top (two pairs and
# the root).
#
# Clock tree. core_clk's insertion in the plan's segments: the pad, the
# top tree to each partition copy's clock pin, the partition tree from
# that pin to the copy's register and SRAM clock pins, and the top's own
# sinks beside the partitions' sinks. Latest arrivals, with the OCV
# derates taken off as in the clock tree check.
#
# These are measurements against estimates, not limits: the script fails
# only where it cannot measure: exit 1 for a node without a timed path
# or a partition without a sink, exit 2 for a missing input.

source scripts/check_common.tcl

set corner [corner_name]
set copies [read_flat_chip $corner func]
seed_faults
unset_timing_derate

# A figure that cannot be measured fails the run, exit status 1
proc unmeasured {text} {
  puts "FAIL $text"
  exit 1
}

# Registers whose full name matches a regular expression
proc registers_matching {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp -- $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    unmeasured "no register matches $pattern"
  }
  return $found
}

# Longest path from one register group to another:
# {delay setup slack start end}, delay counted from the launch clock pin
proc longest {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end    [lindex $ends 0]
  set points [get_property $end points]
  set launch [get_property [lindex $points 0] arrival]
  set arrive [get_property [lindex $points end] arrival]
  set slack  [get_property $end slack]
  set required [get_property $end required]
  set capture [get_property [get_property $end endpoint_clock_pin] arrival_max_rise]
  # required = period + capture clock arrival - setup - uncertainty
  set period [get_property [get_property $end endpoint_clock] period]
  set setup  [expr {$period + $capture - $required}]
  return [list [expr {$arrive - $launch}] $setup $slack \
    [get_full_name [lindex [get_property [lindex $points 0] pin] 0]] \
    [get_full_name [get_property $end endpoint]]]
}

proc node_loop {name a_pattern b_pattern} {
  set a [registers_matching $a_pattern]
  set b [registers_matching $b_pattern]
  set best {}
  foreach {from to} [list $a $b $b $a] {
    set path [longest $from $to]
    if {[llength $path] && (![llength $best] || [lindex $path 0] + [lindex $path 1] > [lindex $best 0] + [lindex $best 1])} {
      set best $path
    }
  }
  if {![llength $best]} {
    unmeasured "node $name: no timed path between its two inputs' registers"
  }
  lassign $best delay setup slack start end
  row "%-28s %9.3f %9.3f %9.3f %9.3f" $name $delay $setup [expr {$delay + $setup}] $slack
  lappend ::details "$name: $start -> $end"
}

set details {}
set beam [lindex [lmap copy $copies {get_full_name $copy}] 0]
rule
puts "node loop, corner $corner (ns): launch clock pin to data pin, setup time with the"
puts "setup uncertainty, their sum, and the path's slack at the 8.474 ns period"
row "%-28s %9s %9s %9s %9s" node path "setup+unc" loop slack
rule
set b "^[string map {. \\.} $beam]/u_tree\\."
node_loop "partition leaf 0"  "${b}g_channel\\\[0\\\]\\.u_prefetch\\." "${b}g_channel\\\[1\\\]\\.u_prefetch\\."
node_loop "partition leaf 1"  "${b}g_channel\\\[2\\\]\\.u_prefetch\\." "${b}g_channel\\\[3\\\]\\.u_prefetch\\."
node_loop "partition root"    "${b}g_leaf\\\[0\\\]\\.u_node\\." "${b}g_leaf\\\[1\\\]\\.u_node\\."
set t "^u_top_merge\\."
node_loop "top pair 0"        "${t}g_port\\\[0\\\]\\.u_port\\." "${t}g_port\\\[1\\\]\\.u_port\\."
node_loop "top pair 1"        "${t}g_port\\\[2\\\]\\.u_port\\." "${t}g_port\\\[3\\\]\\.u_port\\."
node_loop "top root"          "${t}g_pair\\\[0\\\]\\.u_node\\." "${t}g_pair\\\[1\\\]\\.u_node\\."
rule
foreach line $details {
  puts $line
}

# ----------------------------------------------------------------
# Clock tree segments
# ----------------------------------------------------------------
# The plan splits core_clk's insertion into the pad, the top tree to the
# partitions' clock pins, the partition tree, and the offset between the
# top's own sinks and the partitions' sinks. Each is measured from the
# chip pin of the clock pad, rising edge.
proc span {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

set pad     [pad_pin_of_port core_clk]
set pad_in  [get_property $pad arrival_max_rise]
set pad_out [get_pins -of_objects [get_property $pad instance] -filter "direction == output"]
if {[llength $pad_out] != 1} {
  fail "the core_clk pad has [llength $pad_out] outputs"
}
set pad_delay [expr {[get_property $pad_out arrival_max_rise] - $pad_in}]

set sinks [all_registers -clock core_clk -clock_pins -edge_triggered]
if {![llength $sinks]} {
  fail "core_clk reaches no register"
}
set top_sinks {}
foreach sink $sinks {
  set name [get_full_name $sink]
  set copy [lsearch -inline -exact [lmap copy $copies {get_full_name $copy}] [lindex [split $name /] 0]]
  set late [expr {[get_property $sink arrival_max_rise] - $pad_in}]
  if {$copy eq ""} {
    lappend top_sinks $late
  } else {
    dict lappend copy_sinks $copy $late
  }
}

rule
puts "core_clk tree segments, corner $corner, from the chip pin of the clock pad (ns)"
row "%-40s %6s %9s %9s %9s" segment sinks "ins. min" "ins. max" spread
rule
row "%-40s %6s %9s %9.3f %9s" "pad, rising edge" - - $pad_delay -
set pins_late {}
foreach copy $copies {
  set name [get_full_name $copy]
  lappend pins_late [expr {[get_property [get_pins $name/core_clk] arrival_max_rise] - $pad_in}]
}
lassign [span $pins_late] low high
row "%-40s %6d %9.3f %9.3f %9.3f" "top tree, pad to partition clock pins" [llength $pins_late] $low $high [expr {$high - $low}]
set all_partition {}
foreach copy $copies pin_late $pins_late {
  set name [get_full_name $copy]
  if {![info exists copy_sinks] || ![dict exists $copy_sinks $name]} {
    unmeasured "partition copy $name: no clock sink found"
  }
  set own [lmap value [dict get $copy_sinks $name] {expr {$value - $pin_late}}]
  lassign [span $own] low high
  row "%-40s %6d %9.3f %9.3f %9.3f" "partition tree in $name, pin to sinks" [llength $own] $low $high [expr {$high - $low}]
  lappend all_partition {*}[dict get $copy_sinks $name]
}
if {![llength $top_sinks]} {
  unmeasured "core_clk reaches no register of the top"
}
lassign [span $top_sinks] top_low top_high
lassign [span $all_partition] part_low part_high
row "%-40s %6d %9.3f %9.3f %9.3f" "top sinks, pad to sinks" [llength $top_sinks] $top_low $top_high [expr {$top_high - $top_low}]
row "%-40s %6d %9.3f %9.3f %9.3f" "partition sinks, pad to sinks" [llength $all_partition] $part_low $part_high [expr {$part_high - $part_low}]
lassign [span [concat $top_sinks $all_partition]] low high
row "%-40s %6d %9.3f %9.3f %9.3f" "all sinks, pad to sinks" [expr {[llength $top_sinks] + [llength $all_partition]}] $low $high [expr {$high - $low}]
rule
puts "DONE node loop and clock tree segments, corner $corner"
exit 0
