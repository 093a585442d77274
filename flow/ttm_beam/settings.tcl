# ----------------------------------------------------------------
# settings.tcl  Beam partition libraries, targets and shared values
# ----------------------------------------------------------------

set design   ttm_beam
# Build folder, which make passes; a run of its own can use another
if {[info exists ::env(BEAM_BUILD)]} {
  set build $::env(BEAM_BUILD)
} else {
  set build build/ttm_beam
}
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set func_sdc constraints/ttm_beam_func.sdc

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
} else {
  set_thread_count 6
}

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------
set fifo_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set cal_sram  RM_IHPSG13_1P_512x16_c2_bm_bist
set srams     [list $fifo_sram $cal_sram]

# Corner names of the standard cells and of the SRAMs
set corner_cells(slow) slow_1p08V_125C
set corner_cells(typ)  typ_1p20V_25C
set corner_cells(fast) fast_1p32V_m40C
set corner_srams(slow) slow_1p08V_125C
set corner_srams(typ)  typ_1p20V_25C
set corner_srams(fast) fast_1p32V_m55C

# The standard cells' views are the open flow platform's copy of the
# kit, which sign-off reads too; the SRAMs' come from the kit itself.
proc read_physical {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach sram $::srams {
    read_lef $::kit/sg13g2_sram/lef/$sram.lef
  }
}

# One corner is read plainly; several are read as named corners.
proc read_timing {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [list $::platform/lib/sg13g2_stdcell_$::corner_cells($corner).lib]
    foreach sram $::srams {
      lappend files $::kit/sg13g2_sram/lib/${sram}_$::corner_srams($corner).lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_wire_values {} {
  source $::platform/setRC.tcl
}

proc full_names {objects} {
  lmap object $objects { get_full_name $object }
}

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------
# Placed utilization after scan, clock tree and repair, over the core
set target_utilization 0.56
# Area that the clock tree and repair add to the scan netlist. The
# first routed run measured 8.1% (332,400 to 359,500 um2) where the
# plan assumed 15 to 20%, because timing is met with room.
set tree_and_repair_growth 0.08
set row_height 3.78
set site_width 0.48
# Keep-out for logic around every SRAM
set macro_halo 40.0
# Rows stop this far from an SRAM's edge
set row_clearance 2.0
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set supply_pin_layer TopMetal1

# Ports by interface, and the edge of the unmirrored partition
set port_groups {
  identity  west {beam_id*}
  words     west {in_valid in_word* in_shot*}
  registers west {cfg_sel cfg_write cfg_addr* cfg_wdata* cfg_rdata* cfg_ack}
  bist      west {bist_en bist_addr* bist_write bist_read bist_pattern* bist_fail*}
  records   east {rec_ready rec_valid rec_data*}
  clock     east {core_clk}
  reset     east {rst_n}
  test      east {test_mode scan_en scan_in scan_out}
}

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
# Each flip-flop of the netlist and its scan twin
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# Chains through the partition
set scan_chains 1
# First stages of the synchronizers, which may not drive scan_out
set synchronizer_first {\.stage1(\$|\[|$)}
# 1 starts the chain at the register nearest the scan_in pin, 0 at the
# east end of the lowest band
set scan_start_nearest 0

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
set place_density 0.60

# ----------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------
set clock_max_skew 0.30
set clock_max_slew 0.20
set setup_margin   0.05
# Hold into the SRAMs needs more margin than the flip-flops
set hold_margin    0.15
# Arrival of rst_n at the pin that the repair stages time against, in ns
# after the mean clock arrival, where it differs from the port budget
# of the constraints; empty keeps the budget
set reset_arrival  ""
# The same for scan_in
set scan_arrival   ""

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------
# Each corner's timing view reads the final extraction with that
# corner's capacitance scaling (route_slow.spef, route_typ.spef,
# route_fast.spef) where 1, and extracts the nominal wires again where 0
set corner_parasitics 0

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------
# Decaps in place of the wide fillers raise the Activ density, which
# the chip's density rule needs.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------
# Release values
# ----------------------------------------------------------------
# A release laid out by the same scripts sets its own values in a file
# that make names
if {[info exists ::env(BEAM_VARIANT)]} {
  source $::env(BEAM_VARIANT)
}
