# ----------------------------------------------------------------
# check_scan_shift_beam.sed  Partition netlist with one scan enable cut
# ----------------------------------------------------------------
# The first scan flip-flop no longer shifts: its SCE is tied low, which
# the chain's trace does not see but the shift must.
0,/\.SCE([^)]*)/s//.SCE(1'b0)/
