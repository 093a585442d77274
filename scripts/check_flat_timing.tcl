# ----------------------------------------------------------------
# check_flat_timing.tcl  Flat setup and hold across the hierarchy
# ----------------------------------------------------------------

source scripts/check_common.tcl

set corner [corner_name]
set mode   [setting CHECK_MODE]
read_flat_chip $corner $mode
seed_faults

# Worst and total negative slack and endpoint count of each path group
proc group_slacks {delay} {
  set found {}
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set group [$end path_group_name]
    set slack [ns [$end slack]]
    if {![dict exists $found $group]} {
      dict set found $group [list $slack 0.0 0]
    }
    lassign [dict get $found $group] worst total count
    dict set found $group [list [expr {min($worst, $slack)}] \
      [expr {$total + min($slack, 0.0)}] [expr {$count + 1}]]
  }
  return $found
}

rule
row "%-14s %-6s %9s %10s %11s %8s  %s" "path group" check endpoints "WNS (ns)" "TNS (ns)" limit verdict
rule
set groups 0
foreach {delay check} {max setup min hold} {
  set slacks [group_slacks $delay]
  foreach group [lsort [dict keys $slacks]] {
    lassign [dict get $slacks $group] worst total count
    row "%-14s %-6s %9d %10.3f %11.3f %8s  %s" $group $check $count $worst $total ">= 0" \
      [judge [expr {$worst >= 0.0}]]
    incr groups
  }
}
if {!$groups} {
  fail "no timed endpoint in mode $mode"
}
finish "flat timing, mode $mode, corner $corner"
