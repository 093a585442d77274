# ----------------------------------------------------------------
# eco2.mk  Release 1.2 ECO on the routed release 1.1 databases
# ----------------------------------------------------------------

ECO2         := build/eco2
ECO2_SRC     := $(ECO2)/src
BEAM_ECO2    := $(ECO2)/ttm_beam
TOP_ECO2     := $(ECO2)/ttm_top
ECO2_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl2.patch $(wildcard eco/tb2.patch)

.PHONY: eco2-source eco2-beam eco2-top eco2-synth eco2-bench-release

# ----------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------
# Release 1.0's rtl/ and tb/ with both ECOs' patches, in a copy
ECO2_INPUTS := $(sort $(wildcard rtl/*/*.sv tb/*)) $(ECO2_PATCHES)
$(ECO2_SRC)/source.md5: $(ECO2_INPUTS) FORCE
	$(stamp)
$(ECO2_SRC)/ready: $(ECO2_SRC)/source.md5
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $@
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
		patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
eco2-source: $(ECO2_SRC)/ready

# The 1.2 bench on release 1.1's RTL, where its new checks must fail
ECO2_RELEASE_BENCH := $(ECO2)/release_bench
$(ECO2_RELEASE_BENCH)/ready: $(ECO2_SRC)/source.md5
	rm -rf $(ECO2_RELEASE_BENCH) && mkdir -p $(ECO2_RELEASE_BENCH)
	cp -r rtl tb $(ECO2_RELEASE_BENCH)/
	for patch in eco/rtl.patch eco/tb.patch eco/tb2.patch; do \
		patch -s -p1 -d $(ECO2_RELEASE_BENCH) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The runs that hold the new checks of findings E4 to E6, on release
# 1.1 (each must end in BENCH FAIL) and on the 1.2 sources (each must
# pass). The simulator's exit status does not show the verdict.
ECO2_BENCH_RUNS ?= resets:3 links:4 bist_queued:12
eco2-bench-release: $(ECO2_RELEASE_BENCH)/ready $(ECO2_SRC)/ready
	@mkdir -p $(ECO2)/bench_release; status=0; \
	for run in $(ECO2_BENCH_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; \
		for copy in release_bench src; do \
			log=$(abspath $(ECO2))/bench_release/$${test}_$$copy.log; \
			( cd $(ECO2)/$$copy && $(call simulate,ttm_tb,-f tb/files.f,$$seed,+test=$$test +seed=$$seed) ) > $$log 2>&1; \
			result=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
			echo "$$test on $$copy: exit $$result, $${verdict:-no verdict}"; \
			if [ $$copy = release_bench ]; then \
				echo "$$verdict" | grep -q '^BENCH FAIL' || status=1; \
			else \
				[ $$result -eq 0 ] && echo "$$verdict" | grep -q '^BENCH PASS' || status=1; \
			fi; \
		done; \
	done; \
	[ $$status -eq 0 ] || echo "eco2-bench-release: a run did not end as expected"; exit $$status

# ----------------------------------------------------------------
# Synthesis of the patched RTL, the reference for equivalence
# ----------------------------------------------------------------
ECO2_BEAM_RTL = $(addprefix $(ECO2_SRC)/,$(BEAM_RTL))
ECO2_TOP_RTL  = $(addprefix $(ECO2_SRC)/,$(TOP_RTL))

# A bench change alone leaves the references as they are
$(ECO2_SRC)/rtl.md5: $(ECO2_SRC)/ready FORCE
	@md5sum $(ECO2_SRC)/rtl/*/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BEAM_ECO2)/synth/synth.v: $(ECO2_SRC)/rtl.md5 tools/synth.tcl $(BEAM_SDC)
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(ECO2_BEAM_RTL) > $(@D)/synth.files
	$(call synthesize,ttm_beam,$(@D)/synth.files,constraints/ttm_beam_func.sdc,$(@D),$(BEAM_LIBS)) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }

$(TOP_ECO2)/synth/synth.v: $(ECO2_SRC)/rtl.md5 tools/synth.tcl $(TOP_SDC) $(BEAM_ECO2)/ttm_beam.lef
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(ECO2_TOP_RTL) > $(@D)/synth.files
	$(call synthesize,ttm_top,$(@D)/synth.files,$(TOP_SDC),$(@D),$(TOP_IO_LIB) $(BEAM_ECO2)/ttm_beam_slow_1p08V_125C.lib) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }

eco2-synth: $(BEAM_ECO2)/synth/synth.v $(TOP_ECO2)/synth/synth.v

# ----------------------------------------------------------------
# Beam partition
# ----------------------------------------------------------------
# The discard count's registers hold their carry while the clear is
# asserted. Same stages as the 1.1 ECO, from its routed database.
$(BEAM_ECO2)/eco.md5: $(BEAM_ECO)/final.def flow/ttm_beam/eco2.tcl scripts/eco_common.tcl $(BEAM_SETTINGS) $(BEAM_SDC) FORCE
	$(stamp)
$(BEAM_ECO2)/final.def: $(BEAM_ECO2)/eco.md5
	rm -f $@
	ECO_BASE=$(BEAM_ECO) ECO_BUILD=$(BEAM_ECO2) $(call layout,flow/ttm_beam/eco2.tcl) > $(BEAM_ECO2)/eco.log 2>&1 \
		|| { tail -20 $(BEAM_ECO2)/eco.log; exit 1; }
$(BEAM_ECO2)/route_typ.spef: $(BEAM_ECO2)/final.def ;
$(BEAM_ECO2)/route_slow.spef: $(BEAM_ECO2)/route_typ.spef
	$(call corner_spef,$<,$(RC_CAP_SLOW))
$(BEAM_ECO2)/route_fast.spef: $(BEAM_ECO2)/route_typ.spef
	$(call corner_spef,$<,$(RC_CAP_FAST))

$(BEAM_ECO2)/gds.md5: $(BEAM_ECO2)/final.def scripts/gds_merge.py FORCE
	$(stamp)
$(BEAM_ECO2)/ttm_beam.gds: $(BEAM_ECO2)/gds.md5
	rm -f $@
	$(call gds_merge,$(BEAM_ECO2)/final.def,ttm_beam,$@,$(BEAM_LEFS),$(BEAM_GDS)) > $(BEAM_ECO2)/gds.log 2>&1

$(BEAM_ECO2)/abstract.md5: $(BEAM_ECO2)/final.def $(BEAM_ECO2)/route_slow.spef $(BEAM_ECO2)/route_fast.spef \
		flow/ttm_beam/eco_abstract.tcl $(BEAM_SETTINGS) $(BEAM_SDC) FORCE
	$(stamp)
$(BEAM_ECO2)/ttm_beam.lef: $(BEAM_ECO2)/abstract.md5
	rm -f $@ $(foreach corner,$(BEAM_CORNERS),$(BEAM_ECO2)/ttm_beam_$(corner).lib)
	for corner in slow typ fast; do \
		ECO_BUILD=$(BEAM_ECO2) CORNER=$$corner $(call layout,flow/ttm_beam/eco_abstract.tcl) \
			> $(BEAM_ECO2)/abstract_$$corner.log 2>&1 || exit 1; \
	done
ifneq ($(TOP_BEAM_VIEWS),$(BEAM_ECO2))
$(foreach corner,$(BEAM_CORNERS),$(BEAM_ECO2)/ttm_beam_$(corner).lib): $(BEAM_ECO2)/ttm_beam.lef ;
endif

eco2-beam: $(BEAM_ECO2)/ttm_beam.gds $(BEAM_ECO2)/ttm_beam.lef $(BEAM_ECO2)/synth/synth.v

# ----------------------------------------------------------------
# Chip
# ----------------------------------------------------------------
# SPI frame start after reset and the missed-group count, on the routed
# 1.1 chip, timed with the 1.2 partition's views
$(TOP_ECO2)/eco.md5: $(TOP_ECO)/final.def flow/ttm_top/eco2.tcl scripts/eco_common.tcl scripts/eco2_common.tcl $(TOP_STAGE_TCL) \
		$(BEAM_ECO2)/ttm_beam.lef FORCE
	$(stamp)
$(TOP_ECO2)/final.def: $(TOP_ECO2)/eco.md5
	rm -f $@
	ECO_BASE=$(TOP_ECO) ECO_BUILD=$(TOP_ECO2) BEAM_VIEWS=$(BEAM_ECO2) $(call layout,flow/ttm_top/eco2.tcl) \
		> $(TOP_ECO2)/eco.log 2>&1 || { tail -20 $(TOP_ECO2)/eco.log; exit 1; }
$(TOP_ECO2)/route_typ.spef: $(TOP_ECO2)/final.def ;
$(TOP_ECO2)/route_slow.spef: $(TOP_ECO2)/route_typ.spef
	$(call corner_spef,$<,$(RC_CAP_SLOW))
$(TOP_ECO2)/route_fast.spef: $(TOP_ECO2)/route_typ.spef
	$(call corner_spef,$<,$(RC_CAP_FAST))

TOP_ECO2_LEFS := $(filter-out $(abspath $(TOP_BEAM_LEF)),$(TOP_LEFS)) $(abspath $(BEAM_ECO2)/ttm_beam.lef)
TOP_ECO2_GDS  := $(filter-out $(abspath $(TOP_BEAM_GDS)),$(TOP_GDS)) $(abspath $(BEAM_ECO2)/ttm_beam.gds)
$(TOP_ECO2)/gds.md5: $(TOP_ECO2)/final.def $(BEAM_ECO2)/ttm_beam.gds scripts/gds_merge.py $(TOP_FLOW)/gds_finish.py FORCE
	$(stamp)
$(TOP_ECO2)/ttm_top.gds: $(TOP_ECO2)/gds.md5
	rm -f $@ $(TOP_ECO2)/merged.gds
	$(call gds_merge,$(TOP_ECO2)/final.def,ttm_top,$(TOP_ECO2)/merged.gds,$(TOP_ECO2_LEFS),$(TOP_ECO2_GDS)) \
		> $(TOP_ECO2)/gds.log 2>&1
	$(call gds_finish,$(TOP_ECO2)/merged.gds,$(TOP_ECO2)/final.def,ttm_top,$@,$(TOP_FLOW)/gds_finish.py) \
		> $(TOP_ECO2)/gds_finish.log 2>&1

eco2-top: $(TOP_ECO2)/ttm_top.gds $(TOP_ECO2)/route_slow.spef $(TOP_ECO2)/route_fast.spef $(TOP_ECO2)/synth/synth.v

# ----------------------------------------------------------------
# Own checks on the 1.2 layout
# ----------------------------------------------------------------
ECO2_CHECK_VARS = CHECKS=$(ECO2)/checks TOP_STAGE=final \
	TOP_FINAL_DEF=$(TOP_ECO2)/final.def TOP_FINAL_NETLIST=$(TOP_ECO2)/final.v \
	TOP_FINAL_SPEF=$(TOP_ECO2)/route_CORNER.spef TOP_FINAL_GDS=$(TOP_ECO2)/ttm_top.gds \
	TOP_BEAM_VIEWS=$(BEAM_ECO2) CHECK_BEAM_RUN=$(BEAM_ECO2) \
	CHECK_BEAM_SPEF=$(BEAM_ECO2)/route_CORNER.spef CHECK_BEAM_DB=$(BEAM_ECO2)/eco.odb

.PHONY: eco2-checks eco2-antenna-strict eco2-estimates eco2-paths
# The changed paths on the 1.1 layout and on the 1.2 layout
eco2-paths: eco2-top $(foreach level,$(TOP_ECO) $(BEAM_ECO),$(level)/route_slow.spef $(level)/route_fast.spef)
	$(MAKE) eco-paths $(ECO_CHECK_VARS) CHECKS=$(ECO2)/paths_1v1
	$(MAKE) eco-paths $(ECO2_CHECK_VARS) CHECKS=$(ECO2)/paths_1v2

eco2-checks: eco2-top
	$(MAKE) -k checks $(ECO2_CHECK_VARS)

eco2-estimates: eco2-top
	$(MAKE) estimates $(ECO2_CHECK_VARS)

eco2-antenna-strict: eco2-top
	$(MAKE) antenna-strict $(ECO2_CHECK_VARS)

# ----------------------------------------------------------------
# Pictures of the changed areas
# ----------------------------------------------------------------
.PHONY: eco2-pictures
eco2-pictures: doc/images/eco2_ttm_beam.png doc/images/eco2_ttm_top.png

doc/images/eco2_ttm_beam.png: $(BEAM_ECO2)/final.def scripts/eco_picture.py
	$(ECO_PICTURE) --def $< --png $@ $(foreach lef,$(filter-out %tech.lef,$(BEAM_LEFS)),--lef $(lef)) \
		--cells 'eco2_discard_*' --added 'eco2_*' --registers 'u_tree\.(discard_count|dropped_carry).*'

doc/images/eco2_ttm_top.png: $(TOP_ECO2)/final.def scripts/eco_picture.py
	$(ECO_PICTURE) --def $< --png $@ $(foreach lef,$(filter-out %tech.lef,$(TOP_ECO2_LEFS)),--lef $(lef)) \
		--cells 'eco2_spi_count_*' --added 'eco2_*' --margin 12 --registers 'u_spi\.bit_count.*'

# ----------------------------------------------------------------
# Design files of the 1.2 configurations
# ----------------------------------------------------------------
.PHONY: eco2-design-files
eco2-design-files: $(ECO2_SRC)/ready
	python3 scripts/design_files.py --eco2 --check
