# ----------------------------------------------------------------
# check_utilization_faults.tcl  Lost SRAM and a widened channel
# ----------------------------------------------------------------

# In the partition one SRAM is taken out, which lowers utilization by
# about nine points; at the top u_beam3 moves 100 um away from u_beam0.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    break
  }
}
set moved [$block findInst u_beam3]
if {$moved ne "NULL"} {
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + [ord::microns_to_dbu 100]}] $y
}
