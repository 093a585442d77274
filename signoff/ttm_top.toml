# ------------------------------------------------------------------
# ttm_top.toml  Chip top sign-off configuration
# ------------------------------------------------------------------

include = "signoff/ttm_top.limits.toml"
design  = "design.json"

[files]
synth = "build/ttm_top/synth.v"
def   = "build/ttm_top/final.def"
gds   = "build/ttm_top/ttm_top.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ttm_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ttm_top_shift.sdc"]

# ------------------------------------------------------------------
# Hardened partition and memories
# ------------------------------------------------------------------
[[macro]]
name = "ttm_beam"
lef  = "build/ttm_beam/ttm_beam.lef"
gds  = "build/ttm_beam/ttm_beam.gds"
lib  = { slow = "build/ttm_beam/ttm_beam_slow_1p08V_125C.lib", typical = "build/ttm_beam/ttm_beam_typ_1p20V_25C.lib", fast = "build/ttm_beam/ttm_beam_fast_1p32V_m40C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are swapped in after the floorplan and stitched by location after placement"
