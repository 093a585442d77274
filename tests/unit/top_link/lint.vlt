// ----------------------------------------------------------------
// lint.vlt  Lint waivers for the kit cell models and pad wrappers
// ----------------------------------------------------------------

`verilator_config

// The kit holds many cells per file, with specify blocks
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
lint_off -rule DECLFILENAME -file "*/libs.ref/*"

// Pad supplies are left open in the netlist and joined by the layout
lint_off -rule PINCONNECTEMPTY -file "*rtl/common/ttm_pad_*.sv"

// The kit models the pad pin as inout, also on an input pad
lint_off -rule ASSIGNIN -file "*rtl/common/ttm_pad_in.sv"
