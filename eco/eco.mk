# ----------------------------------------------------------------
# eco.mk  Release 1.1 ECO on the routed release 1.0 databases
# ----------------------------------------------------------------

ECO         := build/eco
ECO_SRC     := $(ECO)/src
BEAM_ECO    := $(ECO)/ttm_beam
TOP_ECO     := $(ECO)/ttm_top
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco-source eco-beam eco-top eco-synth eco-bench-release

# ----------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------
# A copy of rtl/ and tb/ with the ECO's patches applied. The release's
# own files stay as they are, so that make rebuilds its databases.
ECO_INPUTS := $(sort $(wildcard rtl/*/*.sv tb/*)) $(ECO_PATCHES)
$(ECO_SRC)/source.md5: $(ECO_INPUTS) FORCE
	$(stamp)
$(ECO_SRC)/ready: $(ECO_SRC)/source.md5
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
eco-source: $(ECO_SRC)/ready

# The new bench on the release's RTL, where its new checks must fail
ECO_RELEASE_BENCH := $(ECO)/release_bench
$(ECO_RELEASE_BENCH)/ready: $(ECO_SRC)/source.md5
	rm -rf $(ECO_RELEASE_BENCH) && mkdir -p $(ECO_RELEASE_BENCH)
	cp -r rtl tb $(ECO_RELEASE_BENCH)/
	patch -s -p1 -d $(ECO_RELEASE_BENCH) --no-backup-if-mismatch < eco/tb.patch
	touch $@

# The runs that hold the ECO's new checks, on the release's RTL (each
# must end in BENCH FAIL, which the simulator's exit status does not
# show) and on the patched RTL (each must pass)
ECO_BENCH_RUNS := bist_queued:12 resets:3
eco-bench-release: $(ECO_RELEASE_BENCH)/ready $(ECO_SRC)/ready
	@mkdir -p $(ECO)/bench_release; status=0; \
	for run in $(ECO_BENCH_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; \
		for copy in release_bench src; do \
			log=$(abspath $(ECO))/bench_release/$${test}_$$copy.log; \
			( cd $(ECO)/$$copy && $(call simulate,ttm_tb,-f tb/files.f,$$seed,+test=$$test +seed=$$seed) ) > $$log 2>&1; \
			result=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
			echo "$$test on $$copy: exit $$result, $${verdict:-no verdict}"; \
			if [ $$copy = release_bench ]; then \
				echo "$$verdict" | grep -q '^BENCH FAIL' || status=1; \
			else \
				[ $$result -eq 0 ] && echo "$$verdict" | grep -q '^BENCH PASS' || status=1; \
			fi; \
		done; \
	done; \
	[ $$status -eq 0 ] || echo "eco-bench-release: a run did not end as expected"; exit $$status

# ----------------------------------------------------------------
# Synthesis of the patched RTL, the reference for equivalence
# ----------------------------------------------------------------
ECO_BEAM_RTL = $(addprefix $(ECO_SRC)/,$(BEAM_RTL))
ECO_TOP_RTL  = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(BEAM_ECO)/synth/synth.v: $(ECO_SRC)/ready tools/synth.tcl $(BEAM_SDC)
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(ECO_BEAM_RTL) > $(@D)/synth.files
	$(call synthesize,ttm_beam,$(@D)/synth.files,constraints/ttm_beam_func.sdc,$(@D),$(BEAM_LIBS)) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }

$(TOP_ECO)/synth/synth.v: $(ECO_SRC)/ready tools/synth.tcl $(TOP_SDC) $(BEAM_ECO)/ttm_beam.lef
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(ECO_TOP_RTL) > $(@D)/synth.files
	$(call synthesize,ttm_top,$(@D)/synth.files,$(TOP_SDC),$(@D),$(TOP_IO_LIB) $(BEAM_ECO)/ttm_beam_slow_1p08V_125C.lib) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }

eco-synth: $(BEAM_ECO)/synth/synth.v $(TOP_ECO)/synth/synth.v

# ----------------------------------------------------------------
# Corner parasitics
# ----------------------------------------------------------------
# Sign-off times setup with maximum and hold with minimum RC, which on
# this platform are its nominal extraction rules with the capacitance
# scaled by 1.12 and 0.88 (the *C_UNIT of sign-off's own corner files).
# Each level's ECO extracts once at nominal, and the corner files are
# that extraction with the scaled unit.
RC_CAP_SLOW := 1.12
RC_CAP_FAST := 0.88
define corner_spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(2) PF/' $(1) > $@.new
	grep -q '^\*C_UNIT $(2) PF$$' $@.new || { echo "corner_spef: no *C_UNIT 1 PF line in $(1)"; rm -f $@.new; exit 1; }
	mv $@.new $@
endef

# ----------------------------------------------------------------
# Beam partition
# ----------------------------------------------------------------
# Gates at the registers' inputs, placed on fill sites, routed, then the
# nominal extraction, the corner files, GDS and views
$(BEAM_ECO)/eco.md5: $(BEAM)/route.odb flow/ttm_beam/eco.tcl scripts/eco_common.tcl $(BEAM_SETTINGS) $(BEAM_SDC) FORCE
	$(stamp)
$(BEAM_ECO)/final.def: $(BEAM_ECO)/eco.md5
	rm -f $@
	ECO_BUILD=$(BEAM_ECO) $(call layout,flow/ttm_beam/eco.tcl) > $(BEAM_ECO)/eco.log 2>&1 \
		|| { tail -20 $(BEAM_ECO)/eco.log; exit 1; }
$(BEAM_ECO)/route_typ.spef: $(BEAM_ECO)/final.def ;
$(BEAM_ECO)/route_slow.spef: $(BEAM_ECO)/route_typ.spef
	$(call corner_spef,$<,$(RC_CAP_SLOW))
$(BEAM_ECO)/route_fast.spef: $(BEAM_ECO)/route_typ.spef
	$(call corner_spef,$<,$(RC_CAP_FAST))

$(BEAM_ECO)/gds.md5: $(BEAM_ECO)/final.def scripts/gds_merge.py FORCE
	$(stamp)
$(BEAM_ECO)/ttm_beam.gds: $(BEAM_ECO)/gds.md5
	rm -f $@
	$(call gds_merge,$(BEAM_ECO)/final.def,ttm_beam,$@,$(BEAM_LEFS),$(BEAM_GDS)) > $(BEAM_ECO)/gds.log 2>&1

# LEF and one Liberty view per corner, each corner in a session of its
# own and on its own parasitics
$(BEAM_ECO)/abstract.md5: $(BEAM_ECO)/final.def $(BEAM_ECO)/route_slow.spef $(BEAM_ECO)/route_fast.spef \
		flow/ttm_beam/eco_abstract.tcl $(BEAM_SETTINGS) $(BEAM_SDC) FORCE
	$(stamp)
$(BEAM_ECO)/ttm_beam.lef: $(BEAM_ECO)/abstract.md5
	rm -f $@ $(foreach corner,$(BEAM_CORNERS),$(BEAM_ECO)/ttm_beam_$(corner).lib)
	for corner in slow typ fast; do \
		ECO_BUILD=$(BEAM_ECO) CORNER=$$corner $(call layout,flow/ttm_beam/eco_abstract.tcl) \
			> $(BEAM_ECO)/abstract_$$corner.log 2>&1 || exit 1; \
	done
# The chip's own rule covers them where it reads the ECO's views
ifneq ($(TOP_BEAM_VIEWS),$(BEAM_ECO))
$(foreach corner,$(BEAM_CORNERS),$(BEAM_ECO)/ttm_beam_$(corner).lib): $(BEAM_ECO)/ttm_beam.lef ;
endif

eco-beam: $(BEAM_ECO)/ttm_beam.gds $(BEAM_ECO)/ttm_beam.lef $(BEAM_ECO)/synth/synth.v

# ----------------------------------------------------------------
# Chip
# ----------------------------------------------------------------
# The release's routed chip, with the ECO partition's views for timing
$(TOP_ECO)/eco.md5: $(TOP)/route.odb flow/ttm_top/eco.tcl scripts/eco_common.tcl $(TOP_STAGE_TCL) \
		$(BEAM_ECO)/ttm_beam.lef FORCE
	$(stamp)
$(TOP_ECO)/final.def: $(TOP_ECO)/eco.md5
	rm -f $@
	ECO_BUILD=$(TOP_ECO) BEAM_VIEWS=$(BEAM_ECO) $(call layout,flow/ttm_top/eco.tcl) > $(TOP_ECO)/eco.log 2>&1 \
		|| { tail -20 $(TOP_ECO)/eco.log; exit 1; }
$(TOP_ECO)/route_typ.spef: $(TOP_ECO)/final.def ;
$(TOP_ECO)/route_slow.spef: $(TOP_ECO)/route_typ.spef
	$(call corner_spef,$<,$(RC_CAP_SLOW))
$(TOP_ECO)/route_fast.spef: $(TOP_ECO)/route_typ.spef
	$(call corner_spef,$<,$(RC_CAP_FAST))

TOP_ECO_LEFS := $(filter-out $(abspath $(TOP_BEAM_LEF)),$(TOP_LEFS)) $(abspath $(BEAM_ECO)/ttm_beam.lef)
TOP_ECO_GDS  := $(filter-out $(abspath $(TOP_BEAM_GDS)),$(TOP_GDS)) $(abspath $(BEAM_ECO)/ttm_beam.gds)
$(TOP_ECO)/gds.md5: $(TOP_ECO)/final.def $(BEAM_ECO)/ttm_beam.gds scripts/gds_merge.py $(TOP_FLOW)/gds_finish.py FORCE
	$(stamp)
$(TOP_ECO)/ttm_top.gds: $(TOP_ECO)/gds.md5
	rm -f $@ $(TOP_ECO)/merged.gds
	$(call gds_merge,$(TOP_ECO)/final.def,ttm_top,$(TOP_ECO)/merged.gds,$(TOP_ECO_LEFS),$(TOP_ECO_GDS)) \
		> $(TOP_ECO)/gds.log 2>&1
	$(call gds_finish,$(TOP_ECO)/merged.gds,$(TOP_ECO)/final.def,ttm_top,$@,$(TOP_FLOW)/gds_finish.py) \
		> $(TOP_ECO)/gds_finish.log 2>&1

eco-top: $(TOP_ECO)/ttm_top.gds $(TOP_ECO)/route_slow.spef $(TOP_ECO)/route_fast.spef $(TOP_ECO)/synth/synth.v

# ----------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------
# The checks of checks.mk, reading both ECO levels: the chip's final
# files, the partition's netlist, database and corner parasitics, and
# the partition views that the chip's ECO was timed with.
ECO_CHECK_VARS = CHECKS=$(ECO)/checks TOP_STAGE=final \
	TOP_FINAL_DEF=$(TOP_ECO)/final.def TOP_FINAL_NETLIST=$(TOP_ECO)/final.v \
	TOP_FINAL_SPEF=$(TOP_ECO)/route_CORNER.spef TOP_FINAL_GDS=$(TOP_ECO)/ttm_top.gds \
	TOP_BEAM_VIEWS=$(BEAM_ECO) CHECK_BEAM_RUN=$(BEAM_ECO) \
	CHECK_BEAM_SPEF=$(BEAM_ECO)/route_CORNER.spef CHECK_BEAM_DB=$(BEAM_ECO)/eco.odb

.PHONY: eco-checks eco-antenna-strict eco-estimates
eco-checks: eco-top
	$(MAKE) -k checks $(ECO_CHECK_VARS)

eco-estimates: eco-top
	$(MAKE) estimates $(ECO_CHECK_VARS)

eco-antenna-strict: eco-top
	$(MAKE) antenna-strict $(ECO_CHECK_VARS)

# ----------------------------------------------------------------
# Pictures of the changed areas
# ----------------------------------------------------------------
ECO_PICTURE = $(PYTHON_EXE) scripts/eco_picture.py
.PHONY: eco-pictures
eco-pictures: doc/images/eco_ttm_beam.png doc/images/eco_ttm_top.png

doc/images/eco_ttm_beam.png: $(BEAM_ECO)/final.def scripts/eco_picture.py
	$(ECO_PICTURE) --def $< --png $@ $(foreach lef,$(filter-out %tech.lef,$(BEAM_LEFS)),--lef $(lef)) \
		--cells 'eco_bist_clear_gate_1[0-9]' --registers 'g_fifo\[\d\]\.u_fifo\..*' --registers 'u_tree\..*count.*'

doc/images/eco_ttm_top.png: $(TOP_ECO)/final.def scripts/eco_picture.py
	$(ECO_PICTURE) --def $< --png $@ $(foreach lef,$(filter-out %tech.lef,$(TOP_ECO_LEFS)),--lef $(lef)) \
		--cells 'eco_halt_clear_gate_7' --margin 12 --registers 'u_serializer\.out_data.*'

# ----------------------------------------------------------------
# Design files of the ECO configurations
# ----------------------------------------------------------------
# They must list the patched copy's files and runs. The check must fail
# on a copy of the top's file that lacks its last run.
.PHONY: eco-design-files
eco-design-files: $(ECO_SRC)/ready
	python3 scripts/design_files.py --eco --check
	python3 -c "import json, sys; design = json.load(open('designs/ttm_top_eco.json')); \
		design['bench']['plusargs'].pop(); json.dump(design, sys.stdout, indent=2)" > $(ECO)/design_missing_run.json
	@! python3 scripts/design_files.py --eco --check --top-file $(ECO)/design_missing_run.json \
		|| { echo "eco-design-files: the check passed a design file that lacks a run"; exit 1; }
