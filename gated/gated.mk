# ----------------------------------------------------------------
# gated.mk  Release 2.0 sources, layout and sign-off
# ----------------------------------------------------------------

GATED         := build/gated
GATED_SRC     := $(GATED)/src
GATED_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch $(wildcard gated/rtl.patch) \
	gated/port_bound.patch

.PHONY: gated-source

# ----------------------------------------------------------------
# Sources
# ----------------------------------------------------------------
# Release 1.0's rtl/ and tb/ with the patches of 1.1, 1.2 and 2.0, in
# a copy. The clock gates (gated/rtl.patch) keep the function of 1.2,
# and the partition port's drop without a credit (gated/port_bound.patch)
# changes it. The reference of the proofs is therefore the 1.2 sources
# of the 1.2 ECO (build/eco2/src) with that port change alone.
GATED_INPUTS := $(sort $(wildcard rtl/*/*.sv tb/*)) $(GATED_PATCHES)
$(GATED_SRC)/source.md5: $(GATED_INPUTS) FORCE
	$(stamp)
$(GATED_SRC)/ready: $(GATED_SRC)/source.md5
	rm -rf $(GATED_SRC)/rtl $(GATED_SRC)/tb $@
	cp -r rtl tb $(GATED_SRC)/
	for patch in $(GATED_PATCHES); do \
		patch -s -p1 -d $(GATED_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
gated-source: $(GATED_SRC)/ready

GATED_REF := $(GATED)/reference
$(GATED_REF)/source.md5: $(ECO2_SRC)/ready gated/port_bound.patch FORCE
	$(stamp)
$(GATED_REF)/ready: $(GATED_REF)/source.md5
	rm -rf $(GATED_REF)/rtl $(GATED_REF)/tb $@
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(GATED_REF)/
	patch -s -p1 -d $(GATED_REF) --no-backup-if-mismatch < gated/port_bound.patch
	touch $@

# A bench or document change alone leaves the netlists as they are
$(GATED_SRC)/rtl.md5: $(GATED_SRC)/ready FORCE
	@md5sum $(GATED_SRC)/rtl/*/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------
# Release 2.0 runs the stages of release 1.0 in a make of its own, on
# the 2.0 sources and in its own folders. Its differences in the flow
# come from the settings files that the stages source last. As in the
# 1.1 and 1.2 ECOs, the partition's timing views and the own checks read
# its final extraction scaled for each corner.
GATED_BEAM := $(GATED)/ttm_beam
GATED_TOP  := $(GATED)/ttm_top
GATED_BEAM_RTL = $(addprefix $(GATED_SRC)/,$(BEAM_RTL) rtl/top/ttm_clock_gate.sv)
GATED_TOP_RTL  = $(addprefix $(GATED_SRC)/,$(TOP_RTL))
GATED_BEAM_VARIANT := flow/ttm_beam/gated.tcl
GATED_TOP_VARIANT  := flow/ttm_top/gated.tcl

GATED_MAKE = BEAM_VARIANT=$(GATED_BEAM_VARIANT) TOP_VARIANT=$(GATED_TOP_VARIANT) $(MAKE) \
	BEAM=$(GATED_BEAM) TOP=$(GATED_TOP) CHECKS=$(GATED)/checks HANDOFF=$(GATED)/handoff \
	CHECK_BEAM_SPEF=$(GATED_BEAM)/route_CORNER.spef TOP_ROUTED_STAGE=hold HANDOFF_TOP_DB=hold.odb \
	TOP_FINAL_SPEF=$(GATED_TOP)/corner_CORNER.spef \
	BEAM_ABSTRACT_INPUTS="$(foreach corner,slow typ fast,$(GATED_BEAM)/route_$(corner).spef)" \
	BEAM_RTL="$(GATED_BEAM_RTL)" TOP_RTL="$(GATED_TOP_RTL)" \
	BEAM_SETTINGS="$(BEAM_SETTINGS) $(GATED_BEAM_VARIANT)" \
	TOP_SETTINGS="$(TOP_SETTINGS) $(GATED_TOP_VARIANT)"

.PHONY: gated-synth gated-place-beam gated-beam gated-top gated-finish-top gated-equiv-beam gated-floorplan-check

gated-synth: gated-source
	$(GATED_MAKE) synth-beam

gated-place-beam: gated-source
	$(GATED_MAKE) place-beam

gated-beam: gated-source
	$(GATED_MAKE) gds-beam abstract-beam

gated-top: gated-beam
	$(GATED_MAKE) gds-top $(GATED_TOP_CORNER_SPEFS)

# The routed chip and its extraction, without the GDS
gated-finish-top: gated-beam
	$(GATED_MAKE) finish-top $(GATED_TOP_CORNER_SPEFS)

# The chip's corner parasitics: its final extraction, which each corner's
# session of the final stage writes at nominal, with the capacitance of
# each corner as sign-off times it. The own checks and the hand-off read
# these.
GATED_TOP_CORNER_SPEFS := $(foreach corner,slow typ fast,$(GATED_TOP)/corner_$(corner).spef)
$(GATED_TOP)/corner_slow.spef: $(GATED_TOP)/final.def
	$(call corner_spef,$(GATED_TOP)/route_slow.spef,$(RC_CAP_SLOW))
$(GATED_TOP)/corner_fast.spef: $(GATED_TOP)/final.def
	$(call corner_spef,$(GATED_TOP)/route_fast.spef,$(RC_CAP_FAST))
$(GATED_TOP)/corner_typ.spef: $(GATED_TOP)/final.def
	cp $(GATED_TOP)/route_slow.spef $@

gated-equiv-beam: gated-source
	$(GATED_MAKE) equiv-beam

gated-floorplan-check: gated-source
	$(GATED_MAKE) ci-flow

# ----------------------------------------------------------------
# Design files
# ----------------------------------------------------------------
.PHONY: gated-design-files
gated-design-files: $(GATED_SRC)/ready
	python3 scripts/design_files.py --gated --check

# ----------------------------------------------------------------
# Proofs against release 1.2
# ----------------------------------------------------------------
# The top's modules with gates, paired with release 1.2 one by one; the
# module with a new enable, and both levels, proven at their ports (the
# top root's bound registers, removed, show at no pin of the chip)
GATED_PAIRED_MODULES ?= ttm_link_fifo ttm_link_rx ttm_shot_unit ttm_top_regs ttm_reg_bus ttm_spi_slave \
	ttm_bist_seq ttm_port_buffer
GATED_PORT_PROOFS ?= ttm_beam_decode ttm_beam ttm_top
-include gated/proofs.mk

# ----------------------------------------------------------------
# Partition port across a credit stall
# ----------------------------------------------------------------
# The bench passes on the 2.0 sources and fails on them without the
# port change
-include tests/unit/beam/stall.mk

# ----------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------
# The views of both 2.0 levels from their routed databases, as for 1.0
.PHONY: gated-handoff
gated-handoff: gated-top
	$(GATED_MAKE) handoff HANDOFF_BEAM_SPEF=$(GATED_BEAM)/route_CORNER.spef HANDOFF_BEAM_EXTRACT= \
		HANDOFF_TOP_SPEF=$(GATED_TOP)/corner_CORNER.spef HANDOFF_TOP_LIB_SPEF=$(GATED_TOP)/corner_CORNER.spef
	$(GATED_MAKE) handoff-corner-check

# ----------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------
.PHONY: gated-pictures
gated-pictures: doc/images/ttm_beam_2v0.png doc/images/ttm_top_2v0.png

doc/images/ttm_beam_2v0.png: $(GATED_BEAM)/final.def scripts/layout_picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ $(call picture,scripts/layout_picture.tcl) > $(GATED_BEAM)/picture.log 2>&1

doc/images/ttm_top_2v0.png: $(GATED_TOP)/final.def $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	BEAM_LEF=$(GATED_BEAM)/ttm_beam.lef PICTURE_DEF=$< PICTURE_PNG=$@ \
		$(call picture,$(TOP_FLOW)/picture.tcl) > $(GATED_TOP)/picture.log 2>&1

# ----------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------
# The project's checks on the 2.0 layout as it stands; GATED_CHECKS
# names some of them
GATED_CHECKS ?= checks
.PHONY: gated-checks
gated-checks:
	$(GATED_MAKE) -k $(GATED_CHECKS)
