# ----------------------------------------------------------------
# check_clock_slew.tcl  Slew at every clock tree pin against its limit
# ----------------------------------------------------------------

source scripts/check_common.tcl

set corner [corner_name]
set level  [setting CHECK_LEVEL]
set mode   [setting CHECK_MODE]
set sdc    [input_file CHECK_SDC]

# Each set_max_transition -clock_path is recorded as the constraints are
# read, with the clocks that it names.
set limits {}
rename set_max_transition ::constraint_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value   [lindex [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}] 0]
    set objects [lindex $args end]
    if {$value eq "" || [catch {lmap clock $objects {get_name $clock}} names]} {
      fail "set_max_transition $args: a limit on named clocks is expected"
    }
    foreach name $names {
      dict set ::limits $name $value
    }
  }
  uplevel 1 [list ::constraint_set_max_transition {*}$args]
}

switch -- $level {
  ttm_top  {
    # read_flat_chip reads the mode's own file from constraints/
    if {$sdc ne "constraints/ttm_top_$mode.sdc"} {
      fail "the chip is timed with constraints/ttm_top_$mode.sdc, not $sdc"
    }
    read_flat_chip $corner $mode
  }
  ttm_beam { read_partition $corner $sdc }
  default  { fail "unknown level $level" }
}
if {![dict size $limits]} {
  fail "$sdc sets no set_max_transition -clock_path"
}

# Worst slew over both transitions at every pin of each limited clock's
# network: buffers, gates, muxes and the clock pins of the registers
set worst {}
foreach pin [get_pins -hierarchical *] {
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $limits $name]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![dict exists $worst $name]} {
      dict set worst $name [list 0 0.0 "" 0]
    }
    lassign [dict get $worst $name] count largest where over
    incr count
    if {$slew > [dict get $limits $name]} {
      incr over
    }
    if {$slew > $largest} {
      set largest $slew
      set where [get_full_name $pin]
    }
    dict set worst $name [list $count $largest $where $over]
  }
}

rule
row "%-10s %7s %11s %9s %6s  %-7s %s" clock pins "worst (ns)" "limit" over verdict "worst pin"
rule
dict for {name limit} $limits {
  if {![dict exists $worst $name]} {
    fail "clock $name has a slew limit but no pins"
  }
  lassign [dict get $worst $name] count largest where over
  row "%-10s %7d %11.3f %9.3f %6d  %-7s %s" $name $count $largest $limit $over [judge [expr {$over == 0}]] $where
}
finish "clock slew, $level, mode $mode, corner $corner"
