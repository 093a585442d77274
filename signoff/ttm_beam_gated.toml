# ------------------------------------------------------------------
# ttm_beam_gated.toml  Beam partition sign-off of release 2.0
# ------------------------------------------------------------------

include = "signoff/ttm_beam.limits.toml"
name    = "ttm_beam-gated"
design  = "designs/ttm_beam_gated.json"

# The release's build folder; -D build=... reads a layout built elsewhere
[vars]
build = "build/gated/ttm_beam"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/ttm_beam.gds"

# ------------------------------------------------------------------
# Goals of the release
# ------------------------------------------------------------------
# A fifth below release 1.2's 18.02 mW at the same workload
[[goal]]
figure = "power_mw"
max    = 14.4

# The outline derived for 56% at the gated cell area (specification,
# section 13.5)
[[goal]]
figure = "die_area_um2"
max    = 1713563

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ttm_beam_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ttm_beam_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets of the partition
# ------------------------------------------------------------------
# Every port is registered on both sides. The top's side of the port,
# about 1.5 ns over 1.8 mm of channel, is doubled to cover its derates
# and the core tree's skew, which leaves the beam 5.2 ns pin to register.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
against   = "mean"
driver    = "sg13g2_buf_4"
load_ff   = 25.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
against   = "mean"
driver    = "sg13g2_buf_4"
load_ff   = 25.0

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the chain is swapped in after the floorplan and stitched by location after placement"

# ------------------------------------------------------------------
# Pads of the chip bench
# ------------------------------------------------------------------
# The partition is tested where it stands, in the chip's bench, which
# needs the pad cells' views.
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
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no beam register field is wider than 24 bits; the register bus is 32 bits wide"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no test-only logic; the port is kept so that the chip's test wiring is the same for every partition"
