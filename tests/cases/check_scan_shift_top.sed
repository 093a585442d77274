# ----------------------------------------------------------------
# check_scan_shift_top.sed  Chip netlist with one chain cut
# ----------------------------------------------------------------
# The first scan flip-flop of the top takes a constant for its scan
# data, so its chain no longer reaches its scan_in.
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
