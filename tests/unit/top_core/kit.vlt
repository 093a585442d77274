// ----------------------------------------------------------------
// kit.vlt  Lint waivers for the kit cell models
// ----------------------------------------------------------------

`verilator_config

// The kit holds many cells per file, with specify blocks
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
lint_off -rule DECLFILENAME -file "*/libs.ref/*"
lint_off -rule EOFNEWLINE -file "*/libs.ref/*"
