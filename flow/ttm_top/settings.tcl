# ----------------------------------------------------------------
# settings.tcl  Chip top libraries, scan, trees and routing values
# ----------------------------------------------------------------

set design   ttm_top
# Build folder, which make passes; a run of its own can use another
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
} else {
  set build build/ttm_top
}
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set func_sdc constraints/ttm_top_func.sdc

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
} else {
  set_thread_count 8
}

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------
set corner_cells(slow) slow_1p08V_125C
set corner_cells(typ)  typ_1p20V_25C
set corner_cells(fast) fast_1p32V_m40C
set corner_pads(slow)  slow_1p08V_3p0V_125C
set corner_pads(typ)   typ_1p2V_3p3V_25C
set corner_pads(fast)  fast_1p32V_3p6V_m40C

# The partition's views come from its routed layout, in the folder that
# make names; the pads' timing is the kit's, as sign-off reads it.
set beam_views $::env(BEAM_VIEWS)

proc read_physical {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  read_lef $::platform/lef/sg13g2_io.lef
  read_lef $::platform/lef/bondpad_70x70.lef
  read_lef $::beam_views/ttm_beam.lef
}

# One corner is read plainly; several are read as named corners.
proc read_timing {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [list \
      $::platform/lib/sg13g2_stdcell_$::corner_cells($corner).lib \
      $::kit/sg13g2_io/lib/sg13g2_io_$::corner_pads($corner).lib \
      $::beam_views/ttm_beam_$::corner_cells($corner).lib]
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

# An instance's name as in the netlist, without the database's escapes
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Chains of the top's own registers, by the pad that clocks them.
# Chains 0 to 3 run through the partitions and are wired in the RTL.
set partition_chains {0 1 2 3}
set chain_roots {
  4  core_clk
  5  core_clk
  6  fe_clk0
  7  fe_clk1
  8  fe_clk2
  9  fe_clk3
  10 rec_clk
}

# First stages of the synchronizers, which may not drive a scan output
set synchronizer_first {\.stage1(\$|\[|$)}

# Last stages of the reset synchronizers, whose outputs reset each domain
set reset_synchronizer_last \
  {^(u_reset_ctrl\.(gen_[a-z]+\[[0-9]\]\.)?u_(core|core_side|fe|beam|out)_sync|u_rec_reset)\.stage2(\$|\[|$)}

# ----------------------------------------------------------------
# Input lanes
# ----------------------------------------------------------------
# Evening and matching cells of every lane, and the matching cells of
# one link (its number is the first group)
set lane_delay_cells {^g_link\[[0-3]\]\.u_link_rx\.gen_lane\[[0-8]\]\.u_(even|match)\.}
set lane_match_cells {^g_link\[([0-3])\]\.u_link_rx\.gen_lane\[[0-8]\]\.u_match\.}
# Kinds that a link's matching cells may take
set match_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
set place_density  0.60
set signal_layers  Metal2-TopMetal1
set bottom_layer   Metal1
set top_layer      TopMetal1

# ----------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------
# One skew bound serves every tree: the core tree's, which leaves room
# for the partitions' own spread within the 0.8 ns of the chip. The small
# trees come out near 0.1 ns under it.
set clock_max_slew  0.20
set clock_max_skew  0.30
set setup_margin    0.05
set hold_margin     0.05
# Setup margin of the repair at global route, which reads the top's
# longest paths about 0.15 ns better than extraction does
set route_setup_margin 0.20
# Slew and load margin of design repair, in percent
set design_margin 20

# Cells of the output ways. The register kind centred the window after
# routing, as the run record of the output window gives. The pad drivers
# and out_fclk's delay cell take one of these kinds once the tree is
# built, whichever centres the window.
set output_register sg13g2_sdfrbpq_2
set pad_driver      sg13g2_buf_8
set pad_drivers     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set forward_delays  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Hold repair at the fast corner on the routed chip (hold.tcl): the
# database that the final stage reads (route, or hold after it), the
# margin, the capacitance scaling of sign-off's minimum RC and the delay
# cell
set routed_stage    route
set hold_eco_margin 0.03
set hold_rc_scale   0.88
set hold_eco_cell   sg13g2_dlygate4sd1_1
# Output pins switch within this much of the out_fclk edge at the pins
set output_window   1.0
# The output registers and out_fclk's delay cells on a rec_clk branch of
# their own, behind one buffer of this kind (1 on, 0 off)
set output_branch      0
set output_branch_cell sg13g2_buf_16

# ----------------------------------------------------------------
# Release values
# ----------------------------------------------------------------
# A release laid out by the same scripts sets its own values in a file
# that make names
if {[info exists ::env(TOP_VARIANT)]} {
  source $::env(TOP_VARIANT)
}
