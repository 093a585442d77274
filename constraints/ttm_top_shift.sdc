# ----------------------------------------------------------------
# ttm_top_shift.sdc  Chip constraints, scan shift mode
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

set links {0 1 2 3}

create_clock -name core_clk -period 40.0 [get_ports core_clk]
foreach link $links {
  create_clock -name fe_clk$link -period 40.0 [get_ports fe_clk$link]
}
create_clock -name rec_clk -period 40.0 [get_ports rec_clk]

# out_fclk still leaves with the output lanes while the tester shifts.
create_generated_clock -name out_fclk -source [get_ports rec_clk] -divide_by 1 [get_ports out_fclk]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Every chain shifts, with the reset synchronizers bypassed and the
# chip reset held off by the tester.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------
# Board
# ----------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------
# Input links
# ----------------------------------------------------------------

foreach link $links {
  set lanes [get_ports [list fe_lane${link}[*] fe_valid$link]]
  set_input_delay -clock fe_clk$link -clock_fall -max 20.0 $lanes
  set_input_delay -clock fe_clk$link -clock_fall -min 10.0 $lanes
}

# ----------------------------------------------------------------
# Output link
# ----------------------------------------------------------------

set lanes [get_ports {out_data[*] out_valid}]
set_output_delay -clock rec_clk -max 10.0 $lanes
set_output_delay -clock rec_clk -min  0.0 $lanes

# ----------------------------------------------------------------
# Control
# ----------------------------------------------------------------

set spi [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 20.0 $spi
set_input_delay -clock core_clk -min 10.0 $spi

set_output_delay -clock core_clk -max 10.0 [get_ports spi_miso]
set_output_delay -clock core_clk -min  0.0 [get_ports spi_miso]

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------

# Chain k runs on the clock at index k: four partitions, two top core
# chains, one per link, then rec_clk.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk fe_clk0 fe_clk1 fe_clk2 fe_clk3 rec_clk}

# A link chain holds only registers on the inverted link clock, so its
# scan input is launched, and its scan output strobed, from the falling
# edge. Strobed against the rising edge, the output would have half a
# period, less the 10 ns outside, for the link's tree, the wire from the
# west or south strip to the north pad and the pad into 10 pF.
foreach clock $chain_clocks chain {0 1 2 3 4 5 6 7 8 9 10} {
  set edge [expr {[string match fe_clk* $clock] ? "-clock_fall" : ""}]
  set_input_delay  -clock $clock {*}$edge -max 20.0 [get_ports scan_in[$chain]]
  set_input_delay  -clock $clock {*}$edge -min 10.0 [get_ports scan_in[$chain]]
  set_output_delay -clock $clock {*}$edge -max 10.0 [get_ports scan_out[$chain]]
  set_output_delay -clock $clock {*}$edge -min  0.0 [get_ports scan_out[$chain]]
}

# ----------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------

# Each chain holds one domain, so no shift path crosses. Functional
# crossings that remain visible keep the bound of functional mode.
foreach link $links {
  foreach {from to} [list fe_clk$link core_clk core_clk fe_clk$link] {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
foreach {from to} {core_clk rec_clk rec_clk core_clk} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
