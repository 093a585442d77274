# ----------------------------------------------------------------
# check_pin_margins_spi_faults.tcl  A slow output pad on spi_miso
# ----------------------------------------------------------------

# The pad of spi_miso passes its data 15 ns late, which puts the pin's
# valid time far beyond 35 ns after the spi_sclk edge.
set pad [get_cells u_pad_spi_miso.u_pad]
set_assigned_delay -cell -from [get_pins -of_objects $pad -filter "name == c2p"] \
  -to [get_pins -of_objects $pad -filter "name == pad"] 15.0
