# ----------------------------------------------------------------
# check_placed_top.tcl  Netlist and wire estimates of the placed top
# ----------------------------------------------------------------

# Until the top is routed, the flat checks read the placed top through
# the netlist and estimated parasitics written here.
source scripts/check_common.tcl

read_liberty $platform/lib/sg13g2_stdcell_$corner_cells(slow).lib
read_liberty $platform/lib/sg13g2_io_$corner_pads(slow).lib
read_liberty [input_file CHECK_BEAM_LIB]
read_db [input_file CHECK_TOP_LAYOUT]
source $platform/setRC.tcl

estimate_parasitics -placement -spef_file [setting CHECK_TOP_SPEF]
write_verilog [setting CHECK_TOP_NETLIST]
