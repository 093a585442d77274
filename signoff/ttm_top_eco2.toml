# ------------------------------------------------------------------
# ttm_top_eco2.toml  Chip top sign-off after the 1.2 ECO
# ------------------------------------------------------------------

include = "signoff/ttm_top.limits.toml"
name    = "ttm_top-eco2"
design  = "designs/ttm_top_eco2.json"

# A 3.6 x 4.0 mm die with fill: every tool gets three times its time
patience = 3

# Build folders of the chip's ECO and of the partition's ECO views, and
# the release database that the ECO starts from
[vars]
build   = "build/eco2/ttm_top"
beam    = "build/eco2/ttm_beam"
release = "build/eco/ttm_top"

[files]
synth = "$build/synth/synth.v"
def   = "$build/final.def"
gds   = "$build/ttm_top.gds"

# ------------------------------------------------------------------
# What the ECO keeps of release 1.1
# ------------------------------------------------------------------
# The change adds inverters and gates on fill sites. The fill cells under them are
# taken out, and what is left of their sites is filled again under new
# names (ECO2_FILLER_*). The cs_n synchronizer's stages and bits 3 to 5
# of the SPI bit counter change their reset value and keep their names;
# signoff's equivalence check matches them to the resynthesized
# registers.
[frozen]
start = "$release/final.def"
keep  = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# What the change needs: an inverter ahead of the synchronizer's first
# stage and one behind its second, two at each of the three counter
# bits, and a copy of each missed-group gate (whose output also feeds the
# resync logic) with its soft-reset input moved to LINK_EN. The ECO stage
# routes 35 nets again: the 12 new cells' nets and the D nets that the
# copies leave; up to a quarter more for neighbours that the router
# moves.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 12

[[goal]]
figure = "nets_rerouted"
max    = 44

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
lib  = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.sv"]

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
# Clock domain crossings
# ------------------------------------------------------------------
# Reset assertion reaches every register at once, through the
# synchronizers' asynchronous clears; only the release is synchronous.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func"]
reason = "reset assertion: rst_n clears every reset synchronizer at once and is held for at least two cycles of the slowest clock (specification, resets), so a register that samples a cleared register during assertion holds a value that no state or output uses until the release, which each domain's synchronizer times"

[[crossing]]
scheme = "reset"
from   = ["u_reset_ctrl.link_hold_n", "u_reset_ctrl.gen_link[*].u_fe_sync.stage2"]
modes  = ["func"]
reason = "a link soft reset from a core_clk register clears the link's reset synchronizers, whose outputs alone reach the link clock's registers"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_sclk", "spi_mosi", "spi_cs_n"]
reason = "SPI pins, asynchronous to core_clk, each into a two-stage synchronizer and oversampled on core_clk; spi_sclk high and low times of at least 45 ns (interface, SPI) span five core_clk cycles"

[[crossing]]
scheme = "synchroniser"
from   = ["g_link[*].u_link_rx.u_fifo.write_gray", "g_link[*].u_link_rx.u_fifo.read_gray",
          "u_out_fifo.write_gray", "u_out_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from   = ["g_link[*].u_link_rx.loss_toggle", "g_link[*].u_link_rx.u_assembler.framed_q",
          "u_reset_ctrl.out_request", "u_serializer.reset_ack"]
reason = "level or toggle flags held for many cycles of the receiving clock: framing loss and framed state of a link, and the output path's reset request and acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["g_link[*].u_link_rx.u_fifo.memory"]
reason = "link FIFO words: an entry and the Gray write pointer load on the same fe_clkn edge, the reader uses the entry only after the pointer has passed both synchronizer stages and the next core_clk edge, and the word path is held under 8.0 ns"

[[crossing]]
scheme = "qualified"
from   = ["u_out_fifo.g_entry[*].word"]
reason = "output FIFO words: an entry and the Gray write pointer load on the same core_clk edge, the reader uses the entry only after the pointer has passed both synchronizer stages and the next rec_clk edge, and the word path is held under 8.0 ns"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are swapped in after the floorplan and stitched by location after placement"
