# ----------------------------------------------------------------
# Makefile  Synthesis, layout stages and checks
# ----------------------------------------------------------------

include tools/tools.mk

THREADS := 6
export THREADS

.PHONY: all synth-beam floorplan-beam scan-beam pdn-beam place-beam cts-beam route-beam finish-beam gds-beam \
	abstract-beam picture-beam ci-flow check-floorplan-beam check-floorplan-bad equiv-beam clean-beam FORCE

all: place-beam

# ----------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------
# A stage reruns only when the content of its inputs changes: each
# stamp holds the inputs' sums and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------
# Beam partition
# ----------------------------------------------------------------
BEAM      := build/ttm_beam
BEAM_FLOW := flow/ttm_beam
export BEAM_BUILD = $(BEAM)
BEAM_SDC  := constraints/ttm_beam_func.sdc constraints/ttm_beam_shift.sdc
BEAM_SOURCES := $(sort $(wildcard rtl/beam/*.sv rtl/merge/*.sv))
BEAM_RTL  := $(filter %_pkg.sv,$(BEAM_SOURCES)) $(filter-out %_pkg.sv,$(BEAM_SOURCES))
BEAM_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
BEAM_LIBS := $(foreach sram,$(BEAM_SRAM),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
BEAM_SETTINGS := $(BEAM_FLOW)/settings.tcl

synth-beam:     $(BEAM)/synth.v
floorplan-beam: $(BEAM)/floorplan.odb
scan-beam:      $(BEAM)/scan.odb
pdn-beam:       $(BEAM)/pdn.odb
place-beam:     $(BEAM)/place.odb

# Synthesis
$(BEAM)/synth.md5: $(BEAM_RTL) tools/synth.tcl $(BEAM_SDC) $(BEAM_LIBS) FORCE
	$(stamp)
$(BEAM)/synth.v: $(BEAM)/synth.md5
	rm -f $@
	printf '%s\n' $(BEAM_RTL) > $(BEAM)/synth.files
	$(call synthesize,ttm_beam,$(BEAM)/synth.files,constraints/ttm_beam_func.sdc,$(BEAM),$(BEAM_LIBS)) > $(BEAM)/synth.log 2>&1

# Floorplan: core, macros, pins, tracks
$(BEAM)/floorplan.md5: $(BEAM)/synth.v $(BEAM_FLOW)/floorplan.tcl $(BEAM_SETTINGS) $(BEAM_SDC) FORCE
	$(stamp)
$(BEAM)/floorplan.odb: $(BEAM)/floorplan.md5
	rm -f $@
	$(call layout,$(BEAM_FLOW)/floorplan.tcl) > $(BEAM)/floorplan.log 2>&1

# Scan flip-flops, before the grid
$(BEAM)/scan.md5: $(BEAM)/floorplan.odb $(BEAM_FLOW)/scan_swap.tcl $(BEAM_SETTINGS) FORCE
	$(stamp)
$(BEAM)/scan.odb: $(BEAM)/scan.md5
	rm -f $@
	$(call layout,$(BEAM_FLOW)/scan_swap.tcl) > $(BEAM)/scan.log 2>&1

# Power grid
$(BEAM)/pdn.md5: $(BEAM)/scan.odb $(BEAM_FLOW)/pdn.tcl $(BEAM_SETTINGS) FORCE
	$(stamp)
$(BEAM)/pdn.odb: $(BEAM)/pdn.md5
	rm -f $@
	$(call layout,$(BEAM_FLOW)/pdn.tcl) > $(BEAM)/pdn.log 2>&1

# Placement, chain stitching, repair and the placed timing report
$(BEAM)/place.md5: $(BEAM)/pdn.odb $(BEAM_FLOW)/place.tcl $(BEAM_FLOW)/scan_stitch.tcl $(BEAM_SETTINGS) $(BEAM_SDC) FORCE
	$(stamp)
$(BEAM)/place.odb: $(BEAM)/place.md5
	rm -f $@
	$(call layout,$(BEAM_FLOW)/place.tcl) > $(BEAM)/place.log 2>&1

# Clock tree and timing repair
$(BEAM)/cts.md5: $(BEAM)/place.odb $(BEAM_FLOW)/cts.tcl $(BEAM_SETTINGS) $(BEAM_SDC) FORCE
	$(stamp)
$(BEAM)/cts.odb: $(BEAM)/cts.md5
	rm -f $@
	$(call layout,$(BEAM_FLOW)/cts.tcl) > $(BEAM)/cts.log 2>&1

# Routing
$(BEAM)/route.md5: $(BEAM)/cts.odb $(BEAM_FLOW)/route.tcl $(BEAM_SETTINGS) $(BEAM_SDC) FORCE
	$(stamp)
$(BEAM)/route.odb: $(BEAM)/route.md5
	rm -f $@
	$(call layout,$(BEAM_FLOW)/route.tcl) > $(BEAM)/route.log 2>&1

# Extraction, final reports and netlist
$(BEAM)/finish.md5: $(BEAM)/route.odb $(BEAM_FLOW)/finish.tcl $(BEAM_SETTINGS) $(BEAM_SDC) FORCE
	$(stamp)
$(BEAM)/final.def: $(BEAM)/finish.md5
	rm -f $@
	$(call layout,$(BEAM_FLOW)/finish.tcl) > $(BEAM)/finish.log 2>&1

# Corner parasitics: the final extraction with the capacitance of each
# corner, for views that read them (BEAM_ABSTRACT_INPUTS names them)
BEAM_ABSTRACT_INPUTS ?=
$(BEAM)/route_slow.spef: $(BEAM)/final.def
	$(call corner_spef,$(BEAM)/route.spef,$(RC_CAP_SLOW))
$(BEAM)/route_fast.spef: $(BEAM)/final.def
	$(call corner_spef,$(BEAM)/route.spef,$(RC_CAP_FAST))
$(BEAM)/route_typ.spef: $(BEAM)/final.def
	cp $(BEAM)/route.spef $@

# Views for the top: LEF and one Liberty file per corner, each corner
# in a session of its own
BEAM_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
$(BEAM)/abstract.md5: $(BEAM)/route.odb $(BEAM_FLOW)/abstract.tcl $(BEAM_SETTINGS) $(BEAM_SDC) $(BEAM_ABSTRACT_INPUTS) FORCE
	$(stamp)
$(BEAM)/ttm_beam.lef: $(BEAM)/abstract.md5
	rm -f $@ $(foreach corner,$(BEAM_CORNERS),$(BEAM)/ttm_beam_$(corner).lib)
	for corner in slow typ fast; do \
		CORNER=$$corner $(call layout,$(BEAM_FLOW)/abstract.tcl) > $(BEAM)/abstract_$$corner.log 2>&1 || exit 1; \
	done

# GDS: the routed DEF merged with the cells' layouts
BEAM_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(BEAM_SRAM),$(KIT)/sg13g2_sram/lef/$(sram).lef)
BEAM_GDS  := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(BEAM_SRAM),$(KIT)/sg13g2_sram/gds/$(sram).gds)
$(BEAM)/gds.md5: $(BEAM)/final.def scripts/gds_merge.py FORCE
	$(stamp)
$(BEAM)/ttm_beam.gds: $(BEAM)/gds.md5
	rm -f $@
	$(call gds_merge,$(BEAM)/final.def,ttm_beam,$@,$(BEAM_LEFS),$(BEAM_GDS)) > $(BEAM)/gds.log 2>&1

gds-beam:      $(BEAM)/ttm_beam.gds
cts-beam:      $(BEAM)/cts.odb
route-beam:    $(BEAM)/route.odb
finish-beam:   $(BEAM)/final.def
abstract-beam: $(BEAM)/ttm_beam.lef

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
# The flow through placement, held to the floorplan, scan and timing
# set-up; the seeded faults must each be found.
ci-flow: check-floorplan-beam check-floorplan-bad

check-floorplan-beam: $(BEAM)/place.odb
	CHECK_DB=$(BEAM)/place.odb $(call layout,scripts/check_floorplan.tcl) > $(BEAM)/check_floorplan.log 2>&1 \
		|| { cat $(BEAM)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BEAM)/check_floorplan.log

check-floorplan-bad: $(BEAM)/place.odb
	CHECK_DB=$(BEAM)/place.odb CHECK_FAULTS=tests/cases/check_floorplan_faults.tcl \
		$(call layout,scripts/check_floorplan.tcl) > $(BEAM)/check_floorplan_bad.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|MISS)' $(BEAM)/check_floorplan_bad.log | sed 's/^/seeded faults: /'; \
		test $$status -eq 3 || { echo "check_floorplan: expected exit 3 on seeded faults, got $$status"; exit 1; }
	@! grep -q '^MISS' $(BEAM)/check_floorplan_bad.log

# The placed netlist against the RTL, with scan held off and scan_out
# left out of both
BEAM_EQUIV := $(BEAM)/equiv
equiv-beam: $(BEAM)/place.odb
	rm -rf $(BEAM_EQUIV)
	mkdir -p $(BEAM_EQUIV)/in
	$(call reference,ttm_beam,$(BEAM)/synth.files,$(BEAM_EQUIV)/in/ref.v,scan_out,$(BEAM_LIBS)) \
		> $(BEAM_EQUIV)/reference.log 2>&1
	$(equivalence_job) --folder $(BEAM_EQUIV) --top ttm_beam --netlist $(BEAM)/place.v --stages $(BEAM)/stages \
		--clock core_clk --constant scan_en=0 --remove-port scan_out --threads $(THREADS) \
		--lib $(CELL_LIB) $(foreach lib,$(BEAM_LIBS),--lib $(lib))
	$(call equivalence,$(BEAM_EQUIV)) || { tail -20 $(BEAM_EQUIV)/run.log; exit 1; }
	@tail -3 $(BEAM_EQUIV)/run.log

# ----------------------------------------------------------------
# Chip level
# ----------------------------------------------------------------
-include flow/ttm_top/top.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/units.mk
-include eco/eco.mk
-include eco/eco2.mk
-include gated/gated.mk

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------
# The README's test command. The sources and design files are made
# first; then the function checks of each 2.0 level and the layout
# checks of release 2.0 run side by side, each at THREADS. Each sign-off
# run has its own folder.
SIGNOFF_CI := build/signoff
CI_CHECKS  := lock,design,bench,coverage,mutants
# Releases 1.0 to 1.2 keep their configurations readable and locked
CI_RELEASE_CHECKS := lock,design
CI_BEAM_CONFIG ?= signoff/ttm_beam.toml
CI_TOP_CONFIG  ?= signoff/ttm_top.toml

.PHONY: ci ci-sources ci-function-beam ci-function-top ci-layout ci-early

ci: ci-sources
	$(MAKE) -j3 ci-function-beam ci-function-top ci-layout

ci-sources: eco-design-files eco2-design-files gated-design-files

# The mutant checks take most of the time, so each level runs apart
ci-function-beam:
	$(SIGNOFF) run signoff/ttm_beam_gated.toml --only $(CI_CHECKS) -j $(THREADS) --out $(SIGNOFF_CI)/ci_beam_gated_function

ci-function-top:
	$(SIGNOFF) run signoff/ttm_top_gated.toml --only $(CI_CHECKS) -j $(THREADS) --out $(SIGNOFF_CI)/ci_top_gated_function
	for config in ttm_beam ttm_top ttm_beam_eco ttm_top_eco ttm_beam_eco2 ttm_top_eco2; do \
		$(SIGNOFF) run signoff/$$config.toml --only $(CI_RELEASE_CHECKS) -j $(THREADS) \
			--out $(SIGNOFF_CI)/ci_$${config}_function || exit 1; \
	done

# Release 2.0's partition through placement with its floorplan, scan and
# equivalence checks, the proofs against release 1.2, the partition
# port's credit-stall bench, and the early check of both levels. The
# top's synthesis reads the partition's views, so the partition is
# routed for them.
ci-layout:
	$(GATED_MAKE) ci-flow
	$(GATED_MAKE) equiv-beam
	$(MAKE) gated-proofs gated-proofs-bad
	$(MAKE) unit-beam-stall unit-beam-stall-bad
	$(GATED_MAKE) ci-early CI_BEAM_CONFIG=signoff/ttm_beam_gated.toml CI_TOP_CONFIG=signoff/ttm_top_gated.toml

# Constraints of every level before routing: the placed beam, and the
# synthesized top, which CI does not place
$(BEAM)/place.def: $(BEAM)/place.odb ;

ci-early: $(BEAM)/place.def $(TOP)/synth.v
	$(SIGNOFF) run $(CI_BEAM_CONFIG) --early $(BEAM)/place.def -j $(THREADS) --out $(SIGNOFF_CI)/ci_beam_early
	$(SIGNOFF) run $(CI_TOP_CONFIG) --early $(TOP)/synth.v -j $(THREADS) --out $(SIGNOFF_CI)/ci_top_early

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------
# Release 2.0 from its sources to GDS, one whole sign-off run at a time
# of both levels, and the project's own checks and the stricter antenna
# deck on its layout. The partition's sign-off runs while the chip is
# laid out, and the own checks, then the antenna deck, while the chip is
# signed off (one make at a time on the content stamps); their output
# follows when they end. Every step runs even after one fails,
# so that one run shows every miss, and the target fails at the end.
# SIGNOFF_FLAGS=--record renews the 2.0 rows of runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-1v2
signoff:
	@mkdir -p $(SIGNOFF_CI); status=0; \
	$(MAKE) gated-beam || status=1; \
	$(SIGNOFF) run signoff/ttm_beam_gated.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_CI)/ttm_beam-gated \
		> $(SIGNOFF_CI)/ttm_beam-gated.log 2>&1 & beam=$$!; \
	$(MAKE) gated-top || status=1; \
	wait $$beam || status=1; cat $(SIGNOFF_CI)/ttm_beam-gated.log; \
	{ $(GATED_MAKE) -k checks > $(SIGNOFF_CI)/gated_checks.log 2>&1; first=$$?; \
	  $(GATED_MAKE) antenna-strict THREADS=4 > $(SIGNOFF_CI)/gated_antenna_strict.log 2>&1 && exit $$first; } & checks=$$!; \
	$(SIGNOFF) run signoff/ttm_top_gated.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_CI)/ttm_top-gated || status=1; \
	wait $$checks || status=1; cat $(SIGNOFF_CI)/gated_checks.log $(SIGNOFF_CI)/gated_antenna_strict.log; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed, see above"; fi; \
	exit $$status

# ----------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------
# Release 1.0 from its sources to the routed databases, the 1.1 ECO of
# each level to GDS, the 1.2 ECO on that to GDS, one whole sign-off run
# at a time of the 1.2 levels, and the project's own checks on the 1.2
# layout. The partition's sign-off runs while the chip is laid out, and
# the own checks and the stricter antenna deck while the chip is signed
# off; their output follows when they end. Those two call the checks
# without the layout targets, since two make processes that check the
# same content stamps at once can collide. Every step runs even after
# one fails, so that one run shows every miss, and the target fails at
# the end. SIGNOFF_FLAGS=--record renews the 1.2 rows of
# runs/signoff.csv.
signoff-1v2:
	@mkdir -p $(SIGNOFF_CI); status=0; \
	$(MAKE) gds-beam abstract-beam $(BEAM_ECO)/ttm_beam.gds || status=1; \
	$(MAKE) eco2-beam || status=1; \
	$(SIGNOFF) run signoff/ttm_beam_eco2.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_CI)/ttm_beam-eco2 \
		> $(SIGNOFF_CI)/ttm_beam-eco2.log 2>&1 & beam=$$!; \
	$(MAKE) finish-top || status=1; \
	$(MAKE) $(TOP_ECO)/ttm_top.gds || status=1; \
	$(MAKE) eco2-top || status=1; \
	wait $$beam || status=1; cat $(SIGNOFF_CI)/ttm_beam-eco2.log; \
	$(MAKE) -k checks $(ECO2_CHECK_VARS) > $(SIGNOFF_CI)/checks.log 2>&1 & checks=$$!; \
	$(MAKE) antenna-strict $(ECO2_CHECK_VARS) THREADS=4 > $(SIGNOFF_CI)/antenna_strict.log 2>&1 & antenna=$$!; \
	$(SIGNOFF) run signoff/ttm_top_eco2.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_CI)/ttm_top-eco2 || status=1; \
	wait $$checks || status=1; cat $(SIGNOFF_CI)/checks.log; \
	wait $$antenna || status=1; cat $(SIGNOFF_CI)/antenna_strict.log; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed, see above"; fi; \
	exit $$status

# ----------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------
picture-beam: doc/images/ttm_beam.png

doc/images/ttm_beam.png: $(BEAM)/final.def scripts/layout_picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(BEAM)/final.def PICTURE_PNG=$@ \
		$(call picture,scripts/layout_picture.tcl) > $(BEAM)/picture.log 2>&1


clean-beam:
	rm -rf $(BEAM)

FORCE:
