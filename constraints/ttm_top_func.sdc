# ----------------------------------------------------------------
# ttm_top_func.sdc  Chip constraints, functional mode
# ----------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

set links {0 1 2 3}

create_clock -name core_clk -period 8.474 [get_ports core_clk]
foreach link $links {
  create_clock -name fe_clk$link -period 10.0 [get_ports fe_clk$link]
}
create_clock -name rec_clk -period 10.0 [get_ports rec_clk]

# out_fclk is rec_clk forwarded through its own output pad, so the
# recorder's window on the output lanes counts from the out_fclk pin.
create_generated_clock -name out_fclk -source [get_ports rec_clk] -divide_by 1 [get_ports out_fclk]

set_clock_uncertainty -setup 0.255 [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks {fe_clk* rec_clk out_fclk}]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Test logic is off in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------
# Board
# ----------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------
# Input links
# ----------------------------------------------------------------

# Lanes and valid are centred on the falling edge of their link clock.
foreach link $links {
  set lanes [get_ports [list fe_lane${link}[*] fe_valid$link]]
  set_input_delay -clock fe_clk$link -clock_fall -max 8.2 $lanes
  set_input_delay -clock fe_clk$link -clock_fall -min 1.8 $lanes
}

# Each lane's evening gate lets a rise pass only through its delayed
# input B and a fall only through its direct input A. The other two
# arcs cannot switch the output; the proof is in the specification,
# section on forwarded clocks and lanes.
foreach link $links {
  for {set bit 0} {$bit < 9} {incr bit} {
    set gate "g_link\[$link\].u_link_rx.gen_lane\[$bit\].u_even.u_even_and"
    set_false_path -rise_through [get_pins $gate/A]
    set_false_path -fall_through [get_pins $gate/B]
  }
}

# ----------------------------------------------------------------
# Output link
# ----------------------------------------------------------------

set lanes [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_fclk -max -1.0 $lanes
set_output_delay -clock out_fclk -min  1.0 $lanes

# The lanes switch with the out_fclk edge that leaves with them, and the
# window of plus or minus 1.0 ns is checked against that same edge. Both
# come from one rec_clk edge; the proof is in the specification, section
# on the output clock and window.
set_multicycle_path 0 -setup -to $lanes
set_multicycle_path -1 -hold -to $lanes

# ----------------------------------------------------------------
# Control
# ----------------------------------------------------------------

set core_reference [at_mean_arrival core_clk]
set_output_delay {*}$core_reference -max 1.0 [get_ports spi_miso]
set_output_delay {*}$core_reference -min 0.0 [get_ports spi_miso]

# SPI is oversampled on core_clk and rst_n is synchronized in every
# domain, so these pins need only a bounded delay to their first register.
set asynchronous [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# ----------------------------------------------------------------
# Test
# ----------------------------------------------------------------

# Chain k runs on the clock at index k: four partitions, two top core
# chains, one per link, then rec_clk.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk fe_clk0 fe_clk1 fe_clk2 fe_clk3 rec_clk}

set reference(core_clk) $core_reference
set reference(rec_clk)  [at_mean_arrival rec_clk]

# A link chain holds only registers on the inverted link clock, which
# at_mean_arrival cannot refer to, so its scan ports are timed from the
# clock as it arrives at the link's valid capture register, whose branch
# is balanced with the rest of the link's tree. At that pin the active
# edge is the rising edge of the inverted clock.
foreach link $links {
  set capture {}
  foreach pin [all_registers -clock fe_clk$link -clock_pins] {
    if {[string match *u_link_rx.valid_q* [get_full_name $pin]]} {
      set capture $pin
    }
  }
  set reference(fe_clk$link) [list -clock fe_clk$link -reference_pin $capture]
}

# That register may sit up to the link's capture skew (0.1 ns planned)
# from the mean of its clock, so the link chains' budgets are widened by
# 0.15 ns either way to hold against the mean as well.
set scan_margin(core_clk) 0.0
set scan_margin(rec_clk)  0.0
foreach link $links {
  set scan_margin(fe_clk$link) 0.15
}

foreach clock $chain_clocks chain {0 1 2 3 4 5 6 7 8 9 10} {
  set_input_delay  {*}$reference($clock) -max [expr {4.2 + $scan_margin($clock)}] [get_ports scan_in[$chain]]
  set_input_delay  {*}$reference($clock) -min [expr {0.0 - $scan_margin($clock)}] [get_ports scan_in[$chain]]
  set_output_delay {*}$reference($clock) -max [expr {2.1 + $scan_margin($clock)}] [get_ports scan_out[$chain]]
  set_output_delay {*}$reference($clock) -min [expr {0.0 - $scan_margin($clock)}] [get_ports scan_out[$chain]]
}

# ----------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------

# Link FIFOs and link status. Words and Gray write pointers cross to
# core_clk, read pointers, soft resets and enables cross back. Each path is
# held under 8.0 ns, less than either period, so a Gray pointer never shows
# two bits in flight. A word and its pointer load on the same write edge,
# and the reader takes the word only after the pointer has passed both
# synchronizer stages and one more read edge, which is later than the
# word's 8.0 ns.
foreach link $links {
  foreach {from to} [list fe_clk$link core_clk core_clk fe_clk$link] {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Output FIFO and output path status, bounded for the same reason.
foreach {from to} {core_clk rec_clk rec_clk core_clk} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
