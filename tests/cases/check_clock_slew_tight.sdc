# ----------------------------------------------------------------
# check_clock_slew_tight.sdc  Partition constraints, clock slew unmeetable
# ----------------------------------------------------------------

source constraints/ttm_beam_func.sdc

# No clock tree reaches 20 ps, so every clock pin is over the limit.
set_max_transition -clock_path 0.02 [get_clocks core_clk]
