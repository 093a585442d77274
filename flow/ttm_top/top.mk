# ----------------------------------------------------------------
# top.mk  Chip top stages from synthesis to GDS
# ----------------------------------------------------------------

TOP      := build/ttm_top
TOP_FLOW := flow/ttm_top
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl
export TOP_BUILD = $(TOP)
TOP_SDC  := constraints/ttm_top_func.sdc
TOP_RTL  := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/merge/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv))
TOP_IO_LIB := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# The partitions are hardened blocks, read through the views written
# from the routed partition. Its Liberty files come with its LEF. A copy
# of them in another folder (TOP_BEAM_VIEWS) keeps the chip apart from a
# partition run in progress.
TOP_BEAM_VIEWS       ?= $(BEAM)
TOP_BEAM_LEF         ?= $(TOP_BEAM_VIEWS)/ttm_beam.lef
TOP_BEAM_LIB         ?= $(TOP_BEAM_VIEWS)/ttm_beam_slow_1p08V_125C.lib
TOP_BEAM_LIB_TYPICAL ?= $(TOP_BEAM_VIEWS)/ttm_beam_typ_1p20V_25C.lib
TOP_BEAM_LIB_FAST    ?= $(TOP_BEAM_VIEWS)/ttm_beam_fast_1p32V_m40C.lib
TOP_BEAM_GDS         ?= $(TOP_BEAM_VIEWS)/ttm_beam.gds
$(TOP_BEAM_LIB) $(TOP_BEAM_LIB_TYPICAL) $(TOP_BEAM_LIB_FAST): $(TOP_BEAM_LEF) ;

.PHONY: synth-top floorplan-top scan-top place-top cts-top route-top finish-top gds-top ir-top picture-top

synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/pdn.odb
scan-top:      $(TOP)/scan.odb
place-top:     $(TOP)/placed.odb
cts-top:       $(TOP)/cts_fast.odb
route-top:     $(TOP)/route.odb
finish-top:    $(TOP)/final.def
gds-top:       $(TOP)/ttm_top.gds

# Synthesis, the partitions as cells of their own view
$(TOP)/synth.md5: $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(TOP_BEAM_LIB) FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.md5
	rm -f $@
	printf '%s\n' $(TOP_RTL) > $(TOP)/synth.files
	$(call synthesize,ttm_top,$(TOP)/synth.files,$(TOP_SDC),$(TOP),$(TOP_IO_LIB) $(TOP_BEAM_LIB)) \
		> $(TOP)/synth.log 2>&1

# Die, pad ring and partitions
$(TOP)/floorplan.md5: $(TOP)/synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_BEAM_LEF) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.md5
	rm -f $@
	TOP_NETLIST=$(TOP)/synth.v BEAM_LEF=$(TOP_BEAM_LEF) \
		$(call layout,$(TOP_FLOW)/floorplan.tcl) > $(TOP)/floorplan.log 2>&1

# Scan flip-flops, before the grid
$(TOP)/scan.md5: $(TOP)/floorplan.odb $(TOP_FLOW)/scan_swap.tcl $(TOP_SETTINGS) FORCE
	$(stamp)
$(TOP)/scan.odb: $(TOP)/scan.md5
	rm -f $@
	BEAM_VIEWS=$(TOP_BEAM_VIEWS) $(call layout,$(TOP_FLOW)/scan_swap.tcl) > $(TOP)/scan.log 2>&1

# Core ring, grid and the partitions' supply connections
$(TOP)/pdn.md5: $(TOP)/scan.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/check_tm2.tcl FORCE
	$(stamp)
$(TOP)/pdn.odb: $(TOP)/pdn.md5
	rm -f $@
	$(call layout,$(TOP_FLOW)/pdn.tcl) > $(TOP)/pdn.log 2>&1

# Placement, scan chains, repair and the placed timing at the slow corner
$(TOP)/placed.md5: $(TOP)/pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_SETTINGS) \
		$(TOP_SDC) $(TOP_BEAM_LIB) FORCE
	$(stamp)
$(TOP)/placed.odb: $(TOP)/placed.md5
	rm -f $@
	BEAM_VIEWS=$(TOP_BEAM_VIEWS) $(call layout,$(TOP_FLOW)/place.tcl) > $(TOP)/place.log 2>&1

# Clock trees and repair at the slow corner, then hold repair at the
# fast corner, each corner in a session of its own
TOP_STAGE_TCL := $(TOP_SETTINGS) $(TOP_FLOW)/reports.tcl tools/layout_hooks.tcl $(TOP_SDC)
$(TOP)/cts.md5: $(TOP)/placed.odb $(TOP_FLOW)/cts.tcl $(TOP_STAGE_TCL) $(TOP_BEAM_LIB) FORCE
	$(stamp)
$(TOP)/cts.odb: $(TOP)/cts.md5
	rm -f $@
	BEAM_VIEWS=$(TOP_BEAM_VIEWS) $(call layout,$(TOP_FLOW)/cts.tcl) > $(TOP)/cts.log 2>&1

$(TOP)/cts_fast.md5: $(TOP)/cts.odb $(TOP_FLOW)/cts_fast.tcl $(TOP_STAGE_TCL) $(TOP_BEAM_LIB_FAST) FORCE
	$(stamp)
$(TOP)/cts_fast.odb: $(TOP)/cts_fast.md5
	rm -f $@
	BEAM_VIEWS=$(TOP_BEAM_VIEWS) $(call layout,$(TOP_FLOW)/cts_fast.tcl) > $(TOP)/cts_fast.log 2>&1

# Antenna diodes, global route with repair, fill cells, detailed route
$(TOP)/route.md5: $(TOP)/cts_fast.odb $(TOP_FLOW)/route.tcl $(TOP_STAGE_TCL) FORCE
	$(stamp)
$(TOP)/route.odb: $(TOP)/route.md5
	rm -f $@
	BEAM_VIEWS=$(TOP_BEAM_VIEWS) $(call layout,$(TOP_FLOW)/route.tcl) > $(TOP)/route.log 2>&1

# Hold repair at the fast corner on the routed chip, for a release whose
# settings read its database in the final stage (TOP_ROUTED_STAGE=hold)
TOP_ROUTED_STAGE ?= route
$(TOP)/hold.md5: $(TOP)/route.odb $(TOP_FLOW)/hold.tcl scripts/eco_common.tcl $(TOP_STAGE_TCL) $(TOP_BEAM_LIB_FAST) FORCE
	$(stamp)
$(TOP)/hold.odb: $(TOP)/hold.md5
	rm -f $@
	BEAM_VIEWS=$(TOP_BEAM_VIEWS) $(call layout,$(TOP_FLOW)/hold.tcl) > $(TOP)/hold.log 2>&1

# Extraction and final reports, one session for each corner; the slow
# one writes the final DEF and netlist
$(TOP)/finish.md5: $(TOP)/$(TOP_ROUTED_STAGE).odb $(TOP_FLOW)/finish.tcl $(TOP_STAGE_TCL) FORCE
	$(stamp)
$(TOP)/final.def: $(TOP)/finish.md5
	rm -f $@
	for corner in slow fast; do \
		CORNER=$$corner BEAM_VIEWS=$(TOP_BEAM_VIEWS) $(call layout,$(TOP_FLOW)/finish.tcl) \
			> $(TOP)/finish_$$corner.log 2>&1 || exit 1; \
	done

# GDS: the routed DEF merged with the layouts of the cells, pads, bond
# pads, SRAMs and partitions, then the seal ring and density fill. The
# merge finds LEF files relative to the DEF, so the partition's are given
# by their full path.
TOP_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
	$(PLATFORM)/lef/bondpad_70x70.lef $(abspath $(TOP_BEAM_LEF))
TOP_GDS  := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
	$(foreach sram,$(BEAM_SRAM),$(KIT)/sg13g2_sram/gds/$(sram).gds) $(abspath $(TOP_BEAM_GDS))
$(TOP)/gds.md5: $(TOP)/final.def $(TOP_BEAM_GDS) scripts/gds_merge.py $(TOP_FLOW)/gds_finish.py FORCE
	$(stamp)
$(TOP)/ttm_top.gds: $(TOP)/gds.md5
	rm -f $@ $(TOP)/merged.gds
	$(call gds_merge,$(TOP)/final.def,ttm_top,$(TOP)/merged.gds,$(TOP_LEFS),$(TOP_GDS)) > $(TOP)/gds.log 2>&1
	$(call gds_finish,$(TOP)/merged.gds,$(TOP)/final.def,ttm_top,$@,$(TOP_FLOW)/gds_finish.py) \
		> $(TOP)/gds_finish.log 2>&1

# Static IR drop of the top grid against its share of the budget
ir-top: $(TOP)/placed.odb $(TOP_BEAM_LIB_TYPICAL)
	BEAM_LIB_TYPICAL=$(TOP_BEAM_LIB_TYPICAL) $(call layout,$(TOP_FLOW)/ir.tcl) > $(TOP)/ir.log 2>&1 \
		|| { tail -5 $(TOP)/ir.log; exit 1; }
	@grep '^ir:' $(TOP)/ir.log

# Pictures of the floorplan, the placed and the routed chip
picture-top: doc/images/ttm_top_floorplan.png doc/images/ttm_top_placed.png doc/images/ttm_top.png

doc/images/ttm_top_floorplan.png: $(TOP)/pdn.odb $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	BEAM_LEF=$(TOP_BEAM_LEF) PICTURE_DEF=$(TOP)/pdn.def PICTURE_PNG=$@ \
		$(call picture,$(TOP_FLOW)/picture.tcl) > $(TOP)/picture.log 2>&1

doc/images/ttm_top_placed.png: $(TOP)/placed.odb $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	BEAM_LEF=$(TOP_BEAM_LEF) PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$@ \
		$(call picture,$(TOP_FLOW)/picture.tcl) > $(TOP)/picture.log 2>&1

doc/images/ttm_top.png: $(TOP)/final.def $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	BEAM_LEF=$(TOP_BEAM_LEF) PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$@ \
		$(call picture,$(TOP_FLOW)/picture.tcl) > $(TOP)/picture.log 2>&1
