# ----------------------------------------------------------------
# handoff_common.tcl  Shared steps of the hand-off sessions
# ----------------------------------------------------------------

# The bond pads leave the chip's nets, as in its final extraction, so
# that each port's net matches the parasitics written then.
proc release_bond_pads {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
    }
  }
}
