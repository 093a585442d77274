# ----------------------------------------------------------------
# check_floorplan_faults.tcl  Seeded faults for the floorplan check
# ----------------------------------------------------------------
# Sourced by the check after the placed design and its constraints are
# read. Each fault must fail its own item.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set expected_failures {}

# A south FIFO turned to R0, its pins facing the die edge
set fifo [lindex [lsort -dictionary [full_names [get_cells -filter "ref_name == $fifo_sram" *]]] end]
set turned [$block findInst $fifo]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus FIRM
lappend expected_failures orientation

# The calibration SRAM 3 nm off the manufacturing grid
set cal [$block findInst [lindex [full_names [get_cells -filter "ref_name == $cal_sram" *]] 0]]
lassign [$cal getLocation] x y
$cal setPlacementStatus PLACED
$cal setLocation [expr {$x + 3}] $y
$cal setPlacementStatus FIRM
lappend expected_failures macro_legal

# A cell inside the keep-out below the north-west FIFO
set north_west [$block findInst [lindex [lsort -dictionary [full_names [get_cells -filter "ref_name == $fifo_sram" *]]] 0]]
set cell [$block findInst [get_full_name [lindex [get_cells -filter "ref_name == sg13g2_nand2_1" *] 0]]]
$cell setLocation [expr {[[$north_west getBBox] xMin] + round(100 * $dbu)}] [expr {[[$north_west getBBox] yMin] - round(15.12 * $dbu)}]
lappend expected_failures keepouts

# A word pin on the east edge
set die [$block getDieArea]
place_pin -pin_name {in_word[0]} -layer Metal3 -location [list [expr {double([$die xMax]) / $dbu}] 400.0] -force_to_die_boundary
lappend expected_failures pin_sides

# Signal routing allowed onto TopMetal1
$block setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer TopMetal1] getRoutingLevel]
lappend expected_failures layers

# A second flip-flop fed from scan_in: the chain forks
set forked [$block findInst [get_full_name [lindex [get_cells -filter "ref_name == sg13g2_sdfrbpq_1" *] end]]]
[$forked findITerm SCD] disconnect
[$forked findITerm SCD] connect [[$block findBTerm scan_in] getNet]
lappend expected_failures chains

# A cell off its supply
[[$block findInst [get_full_name [lindex [get_cells -filter "ref_name == sg13g2_nand2_1" *] end]]] findITerm VDD] disconnect
lappend expected_failures supply

# A constraint on a port that does not exist
# (seeded fault: it must be reported as matching nothing)
set_false_path -from [get_ports no_such_port]
lappend expected_failures constraints

# An output left without its delay
unset_output_delay -clock core_clk [get_ports cfg_ack]
lappend expected_failures unconstrained

# The floorplan sized for another utilization
set target_utilization 0.60
lappend expected_failures utilization
