# ----------------------------------------------------------------
# ttm_beam_func.sdc  Beam partition constraints, functional mode
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------
create_clock -name core_clk -period 8.474 [get_ports core_clk]
set_clock_uncertainty -setup 0.255 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Design rules
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------
# The top drives each input from a buffer and buffers each output in
# the channel beside the partition (100 um of wire and one input pin).
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# ----------------------------------------------------------------
# Port budgets, from the mean arrival of core_clk
# ----------------------------------------------------------------
# Every port is registered on both sides. The top's share of a port
# path (its register, up to 1.8 mm of channel, this pin) is about
# 1.5 ns; 3.0 ns leaves room for its derates and the skew of the core
# tree. The partition keeps the other 5.2 ns for pin to register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget 3.0

# Words
set_input_delay  {*}$outside -max $budget [get_ports {in_word* in_valid in_shot*}]
set_input_delay  {*}$outside -min 0.0     [get_ports {in_word* in_valid in_shot*}]

# Records
set_output_delay {*}$outside -max $budget [get_ports {rec_data* rec_valid}]
set_output_delay {*}$outside -min 0.0     [get_ports {rec_data* rec_valid}]
set_input_delay  {*}$outside -max $budget [get_ports rec_ready]
set_input_delay  {*}$outside -min 0.0     [get_ports rec_ready]

# Registers
set_input_delay  {*}$outside -max $budget [get_ports {cfg_sel cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$outside -min 0.0     [get_ports {cfg_sel cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_rdata* cfg_ack}]
set_output_delay {*}$outside -min 0.0     [get_ports {cfg_rdata* cfg_ack}]

# BIST
set_input_delay  {*}$outside -max $budget [get_ports {bist_en bist_addr* bist_write bist_read bist_pattern*}]
set_input_delay  {*}$outside -min 0.0     [get_ports {bist_en bist_addr* bist_write bist_read bist_pattern*}]
set_output_delay {*}$outside -max $budget [get_ports bist_fail*]
set_output_delay {*}$outside -min 0.0     [get_ports bist_fail*]

# Identity
set_input_delay  {*}$outside -max $budget [get_ports beam_id*]
set_input_delay  {*}$outside -min 0.0     [get_ports beam_id*]

# Test
set_input_delay  {*}$outside -max $budget [get_ports {test_mode scan_en scan_in}]
set_input_delay  {*}$outside -min 0.0     [get_ports {test_mode scan_en scan_in}]
# In func mode the chip times scan_out through its output pad to the
# board (4.5 ns at 10 pF, slow) after up to 1.9 mm of channel, so the
# partition keeps only 1.0 ns from its clock for this port.
set scan_out_budget 7.2
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0.0              [get_ports scan_out]

# ----------------------------------------------------------------
# Reset
# ----------------------------------------------------------------
# The top releases rst_n from a core_clk register after its reset
# synchronizer, so the release is timed as a synchronous input with the
# budget of the other ports (recovery and removal).
set_input_delay  {*}$outside -max $budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0     [get_ports rst_n]
