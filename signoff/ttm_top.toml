# ------------------------------------------------------------------
# ttm_top.toml  Chip top sign-off configuration
# ------------------------------------------------------------------

include = "signoff/ttm_top.limits.toml"
design  = "design.json"

# A 3.6 x 4.0 mm die with fill: every tool gets three times its time
patience = 3

# Build folders of the chip and of the partition views it was built on;
# -D build=... -D beam=... read a layout built elsewhere
[vars]
build = "build/ttm_top"
beam  = "build/ttm_beam"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/ttm_top.gds"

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
lef  = "$beam/ttm_beam.lef"
gds  = "$beam/ttm_beam.gds"
lib  = { slow = "$beam/ttm_beam_slow_1p08V_125C.lib", typical = "$beam/ttm_beam_typ_1p20V_25C.lib", fast = "$beam/ttm_beam_fast_1p32V_m40C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ------------------------------------------------------------------
# Pad cells
# ------------------------------------------------------------------
# The flow platform's bond pad, which the pad ring places over every pad
# cell, and the ring's corner cell. Neither stands in the RTL; the
# corner's LEF brings those of the other I/O cells.
[[macro]]
name = "bondpad_70x70"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"

[[macro]]
name = "sg13g2_Corner"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

# ------------------------------------------------------------------
# Pad corners: the I/O cells' Liberty beside the core cells'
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
# Board load on the output pads
# ------------------------------------------------------------------
# Every output drives the specification's 10 pF board load, which lies
# above the output pad's own Liberty limits (2.1 pF at the slow corner)
# but inside the range of its delay tables.
[[timing.macro_pin]]
name = [
  "g_pad_out_data[0].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[1].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[2].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[3].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[4].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[5].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[6].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[7].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[8].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[9].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[10].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[11].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[12].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[13].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[14].u_pad_out_data.u_pad/pad",
  "g_pad_out_data[15].u_pad_out_data.u_pad/pad",
  "g_pad_scan[0].u_pad_scan_out.u_pad/pad",
  "g_pad_scan[1].u_pad_scan_out.u_pad/pad",
  "g_pad_scan[2].u_pad_scan_out.u_pad/pad",
  "g_pad_scan[3].u_pad_scan_out.u_pad/pad",
  "g_pad_scan[4].u_pad_scan_out.u_pad/pad",
  "g_pad_scan[5].u_pad_scan_out.u_pad/pad",
  "g_pad_scan[6].u_pad_scan_out.u_pad/pad",
  "g_pad_scan[7].u_pad_scan_out.u_pad/pad",
  "g_pad_scan[8].u_pad_scan_out.u_pad/pad",
  "g_pad_scan[9].u_pad_scan_out.u_pad/pad",
  "g_pad_scan[10].u_pad_scan_out.u_pad/pad",
  "u_pad_out_fclk.u_pad/pad",
  "u_pad_out_valid.u_pad/pad",
  "u_pad_spi_miso.u_pad/pad",
]
reason = "the specification's 10 pF board load on every output lies above the output pad's Liberty limit and inside its tables"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are swapped in after the floorplan and stitched by location after placement"
