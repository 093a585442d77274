# ----------------------------------------------------------------
# layout_picture.tcl  Picture of a placed or routed beam from its DEF
# ----------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the grid
save_image -width 560 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages false} \
  $::env(PICTURE_PNG)
