// ----------------------------------------------------------------
// lint.vlt  Lint waivers for the merge RTL
// ----------------------------------------------------------------

`verilator_config

// tags and flags that a level does not use
lint_off -rule PINCONNECTEMPTY -file "*ttm_beam_tree.sv"
lint_off -rule PINCONNECTEMPTY -file "*ttm_top_merge.sv"

// only the sign of the key difference is used
lint_off -rule UNUSEDSIGNAL -file "*ttm_merge_node.sv" -match "*difference*"

// the beam nodes see only the low shot byte
lint_off -rule UNUSEDSIGNAL -file "*ttm_merge_node.sv" -match "*'shot'\[31:8\]*"

// type and zero bits of a record at the top port
lint_off -rule UNUSEDSIGNAL -file "*ttm_port_buffer.sv" -match "*'rec_data'*"

// assertions are disabled in reset, the flops reset asynchronously
lint_off -rule SYNCASYNCNET -file "*ttm_*.sv" -match "*rst_n*"
