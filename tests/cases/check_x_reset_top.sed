# ----------------------------------------------------------------
# check_x_reset_top.sed  Chip netlist with out_valid left unknown
# ----------------------------------------------------------------
# The out_valid pad takes an unknown in place of its register, so the
# output is unknown after reset as well.
/^ sg13g2_IOPadOut[0-9a-zA-Z]* \\u_pad_out_valid\.u_pad /s/\.c2p([^)]*)/.c2p(1'bx)/
