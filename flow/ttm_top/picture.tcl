# ----------------------------------------------------------------
# picture.tcl  Layout picture of a chip database
# ----------------------------------------------------------------

# The open flow platform's copy of the kit's views, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $::env(BEAM_LEF)
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells, so it is left out of the picture
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# At more than about 3 um a pixel the viewer leaves the standard cells out
save_image -width 1200 $::env(PICTURE_PNG)
