# ----------------------------------------------------------------
# check_flat_timing_faults.tcl  rec_clk setup spoiled for the flat check
# ----------------------------------------------------------------

# An uncertainty of 9 ns leaves no rec_clk path its setup time.
set_clock_uncertainty -setup 9.0 [get_clocks rec_clk]
