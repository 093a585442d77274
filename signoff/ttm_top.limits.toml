# ------------------------------------------------------------------
# ttm_top.limits.toml  Chip top-level sign-off limits
# ------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "fe_clk*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rec_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "out_fclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["fe_lane*", "fe_valid*"]
modes = ["func"]
input_ns = [1.8, 8.2]
against = "pin"

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [1.0, -1.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 1.0]
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 2.1]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [10.0, 20.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_output_mrecords_per_s"
min = 24.9

[[goal]]
figure = "bench_input_mhits_per_s"
min = 99.0

# Die at RTL freeze: 3966 x 3589 um with pad ring and seal ring
[[goal]]
figure = "die_area_um2"
max = 14234000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
