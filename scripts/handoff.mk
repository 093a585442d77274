# ----------------------------------------------------------------
# handoff.mk  Hand-off views of both levels and pin reports
# ----------------------------------------------------------------

HANDOFF      ?= build/handoff
HANDOFF_BEAM  = $(HANDOFF)/ttm_beam
HANDOFF_TOP   = $(HANDOFF)/ttm_top
# Session logs and intermediate files, left out of the manifest
HANDOFF_WORK  = $(HANDOFF)/work
CHECK_SECONDS ?= 1800
STA ?= sta

.PHONY: handoff handoff-partition handoff-corner-check eco-handoff eco2-handoff

# The pin margin check writes its table beside its logs.
check-pin-margins: export CHECK_OUT = $(CHECKS)

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------
# The views are made from the final files of both levels as they stand;
# make never rebuilds a level for them. A content stamp of those files
# reruns every step once any of them changes.

# Release 1.0 unless set otherwise (eco-handoff sets those of 1.1). In a
# SPEF name, CORNER stands for the corner.
HANDOFF_BEAM_RUN  ?= $(BEAM)
HANDOFF_BEAM_DB   ?= route.odb
HANDOFF_BEAM_SPEF ?= $(HANDOFF_BEAM_RUN)/route.spef
HANDOFF_TOP_RUN   ?= $(TOP)
HANDOFF_TOP_DB    ?= route.odb
HANDOFF_TOP_SPEF  ?= $(HANDOFF_TOP_RUN)/route_CORNER.spef
# Partition corners extracted again from its database instead of copied
HANDOFF_BEAM_EXTRACT ?= fast
# Parasitics of the chip's Liberty views. Left empty, each session
# extracts the nominal wires itself.
HANDOFF_TOP_LIB_SPEF ?=

handoff_corner = $(subst CORNER,$(2),$(1))
# Each input once
handoff_unique = $(if $(1),$(firstword $(1)) $(call handoff_unique,$(filter-out $(firstword $(1)),$(1))))
HANDOFF_DB_ttm_beam = $(HANDOFF_BEAM_RUN)/$(HANDOFF_BEAM_DB)
HANDOFF_DB_ttm_top  = $(HANDOFF_TOP_RUN)/$(HANDOFF_TOP_DB)

HANDOFF_INPUTS = $(call handoff_unique,$(HANDOFF_DB_ttm_top) $(HANDOFF_TOP_RUN)/final.def $(HANDOFF_TOP_RUN)/final.v \
	$(foreach corner,slow fast,$(call handoff_corner,$(HANDOFF_TOP_SPEF),$(corner))) $(HANDOFF_TOP_RUN)/ttm_top.gds \
	$(HANDOFF_DB_ttm_beam) $(HANDOFF_BEAM_RUN)/final.v \
	$(foreach corner,slow fast,$(call handoff_corner,$(HANDOFF_BEAM_SPEF),$(corner))) \
	$(HANDOFF_BEAM_RUN)/ttm_beam.gds $(HANDOFF_BEAM_RUN)/ttm_beam.lef \
	$(foreach corner,$(BEAM_CORNERS),$(HANDOFF_BEAM_RUN)/ttm_beam_$(corner).lib) \
	$(foreach corner,slow typ fast,$(call handoff_corner,$(HANDOFF_TOP_LIB_SPEF),$(corner))) \
	$(wildcard constraints/*.sdc) $(BEAM_SETTINGS) $(TOP_SETTINGS))

$(HANDOFF_WORK)/inputs.md5: FORCE | handoff-partition
	@mkdir -p $(@D)
	@md5sum $(HANDOFF_INPUTS) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The chip holds the partition whose views are handed off.
HANDOFF_BEAM_VIEWS ?= $(TOP_BEAM_VIEWS)
handoff-partition:
	@for view in $(addprefix $(HANDOFF_BEAM_VIEWS)/,ttm_beam.lef $(foreach corner,$(BEAM_CORNERS),ttm_beam_$(corner).lib) \
			ttm_beam.gds); do \
		cmp -s $$view $(HANDOFF_BEAM_RUN)/$$(basename $$view) \
			|| { echo "handoff: the top's partition view $$view is not that of $(HANDOFF_BEAM_RUN)"; exit 1; }; \
	done

# $(call handoff_layout,SCRIPT,LOG,LEVEL) runs one layout session on the
# level's database
handoff_layout = HANDOFF_DB=$(HANDOFF_DB_$(3)) BEAM_VIEWS=$(HANDOFF_BEAM_VIEWS) $(call layout,$(1)) \
	> $(HANDOFF_WORK)/$(2).log 2>&1 \
	|| { tail -5 $(HANDOFF_WORK)/$(2).log; rm -f $@; exit 1; }

# ----------------------------------------------------------------
# Copies of the final files
# ----------------------------------------------------------------
HANDOFF_BEAM_COPIES = ttm_beam.gds ttm_beam.lef $(foreach corner,$(BEAM_CORNERS),ttm_beam_$(corner).lib)
$(addprefix $(HANDOFF_BEAM)/,$(HANDOFF_BEAM_COPIES)): $(HANDOFF_BEAM)/%: $(HANDOFF_WORK)/inputs.md5
	@mkdir -p $(@D)
	cp $(HANDOFF_BEAM_RUN)/$* $@

$(HANDOFF_BEAM)/ttm_beam.v: $(HANDOFF_WORK)/inputs.md5
	@mkdir -p $(@D)
	cp $(HANDOFF_BEAM_RUN)/final.v $@

# The partition's final extraction serves the corners that are not
# extracted again (in 1.0 the slow one).
HANDOFF_BEAM_COPIED_SPEFS = $(foreach corner,$(filter-out $(HANDOFF_BEAM_EXTRACT),slow fast),\
	$(HANDOFF_BEAM)/ttm_beam_$(corner).spef)
$(HANDOFF_BEAM_COPIED_SPEFS): $(HANDOFF_BEAM)/ttm_beam_%.spef: $(HANDOFF_WORK)/inputs.md5
	@mkdir -p $(@D)
	cp $(call handoff_corner,$(HANDOFF_BEAM_SPEF),$*) $@

$(HANDOFF_TOP)/ttm_top.gds: $(HANDOFF_WORK)/inputs.md5
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_RUN)/ttm_top.gds $@

$(HANDOFF_TOP)/ttm_top.v: $(HANDOFF_WORK)/inputs.md5
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_RUN)/final.v $@

$(HANDOFF_TOP)/ttm_top_slow.spef $(HANDOFF_TOP)/ttm_top_fast.spef: $(HANDOFF_TOP)/ttm_top_%.spef: $(HANDOFF_WORK)/inputs.md5
	@mkdir -p $(@D)
	cp $(call handoff_corner,$(HANDOFF_TOP_SPEF),$*) $@

# ----------------------------------------------------------------
# Netlists with supply pins, parasitics
# ----------------------------------------------------------------
$(HANDOFF)/%_pwr.v: $(HANDOFF_WORK)/inputs.md5 scripts/handoff_netlist.tcl
	@mkdir -p $(@D)
	HANDOFF_LEVEL=$(notdir $*) HANDOFF_OUT=$@ \
		$(call handoff_layout,scripts/handoff_netlist.tcl,netlist_$(notdir $*),$(notdir $*))

# A partition corner extracted again, each in a session of its own
ifneq ($(strip $(HANDOFF_BEAM_EXTRACT)),)
$(foreach corner,$(HANDOFF_BEAM_EXTRACT),$(HANDOFF_BEAM)/ttm_beam_$(corner).spef): $(HANDOFF_BEAM)/ttm_beam_%.spef: \
		$(HANDOFF_WORK)/inputs.md5 scripts/handoff_extract.tcl scripts/handoff_common.tcl
	@mkdir -p $(@D)
	HANDOFF_LEVEL=ttm_beam HANDOFF_CORNER=$* HANDOFF_OUT=$@ \
		$(call handoff_layout,scripts/handoff_extract.tcl,extract_ttm_beam_$*,ttm_beam)
endif

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------
HANDOFF_MODES := func shift
HANDOFF_SDC_SCRIPTS = scripts/handoff_sdc.tcl scripts/handoff_common.tcl
HANDOFF_SPEFS_ttm_beam = $(foreach corner,slow fast,$(corner) $(if $(filter $(corner),$(HANDOFF_BEAM_EXTRACT)),\
	$(HANDOFF_BEAM)/ttm_beam_$(corner).spef,$(call handoff_corner,$(HANDOFF_BEAM_SPEF),$(corner))))
HANDOFF_SPEFS_ttm_top  = $(foreach corner,slow fast,$(corner) $(call handoff_corner,$(HANDOFF_TOP_SPEF),$(corner)))

# $(call handoff_sdc,LEVEL,MODE) writes one mode's constraints as timed,
# which must leave no helper behind
define handoff_sdc
	@mkdir -p $(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_OUT=$@ HANDOFF_SPEFS="$(HANDOFF_SPEFS_$(1))" \
		$(call handoff_layout,scripts/handoff_sdc.tcl,sdc_$(1)_$(2),$(1))
	@! grep -nE '^source|/opt/signoff|at_mean_arrival|mean_clock_arrival' $@ \
		|| { echo "handoff: $@ still calls a helper"; rm -f $@; exit 1; }
endef

$(HANDOFF_BEAM)/ttm_beam_%.sdc: $(HANDOFF_WORK)/inputs.md5 $(HANDOFF_SDC_SCRIPTS) $(HANDOFF_BEAM)/ttm_beam_fast.spef
	$(call handoff_sdc,ttm_beam,$*)

$(HANDOFF_TOP)/ttm_top_%.sdc: $(HANDOFF_WORK)/inputs.md5 $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,ttm_top,$*)

# Each written SDC read back in a plain timer at slow and fast, from the
# handed-off files and the kit's libraries alone. The pad ring's filler,
# corner and bond pad cells have no timing view.
handoff_cells_slow := slow_1p08V_125C
handoff_cells_fast := fast_1p32V_m40C
handoff_srams_slow := slow_1p08V_125C
handoff_srams_fast := fast_1p32V_m55C
handoff_pads_slow  := slow_1p08V_3p0V_125C
handoff_pads_fast  := fast_1p32V_3p6V_m40C
handoff_libs_ttm_beam = $(PLATFORM)/lib/sg13g2_stdcell_$(handoff_cells_$(1)).lib \
	$(foreach sram,$(BEAM_SRAM),$(KIT)/sg13g2_sram/lib/$(sram)_$(handoff_srams_$(1)).lib)
handoff_libs_ttm_top = $(PLATFORM)/lib/sg13g2_stdcell_$(handoff_cells_$(1)).lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_$(handoff_pads_$(1)).lib $(HANDOFF_BEAM)/ttm_beam_$(handoff_cells_$(1)).lib
HANDOFF_BLACK_BOXES := module (bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+) not found. Creating black box

# $(call handoff_sdc_check,LEVEL,MODE,CORNER)
define handoff_sdc_check
	HANDOFF_LEVEL=$(1) HANDOFF_LIBS="$(call handoff_libs_$(1),$(3))" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
		HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
		$(STA) -no_init -exit scripts/handoff_sdc_check.tcl > $(HANDOFF_WORK)/sta_$(1)_$(2)_$(3).log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/sta_$(1)_$(2)_$(3).log; exit 1; }
	@! grep -E '^(Error|Warning)' $(HANDOFF_WORK)/sta_$(1)_$(2)_$(3).log | grep -Ev '$(HANDOFF_BLACK_BOXES)' \
		|| { echo "handoff: $(1)_$(2).sdc read back at $(3) with the messages above"; exit 1; }
	@grep -q '^read back:' $(HANDOFF_WORK)/sta_$(1)_$(2)_$(3).log \
		|| { echo "handoff: $(1)_$(2).sdc was not read back at $(3)"; exit 1; }
endef

HANDOFF_SDC_CHECK_INPUTS = scripts/handoff_sdc_check.tcl $(HANDOFF_WORK)/inputs.md5
$(HANDOFF_WORK)/ttm_beam_%.sdc.ok: $(HANDOFF_BEAM)/ttm_beam_%.sdc $(HANDOFF_BEAM)/ttm_beam.v \
		$(HANDOFF_BEAM)/ttm_beam_slow.spef $(HANDOFF_BEAM)/ttm_beam_fast.spef $(HANDOFF_SDC_CHECK_INPUTS)
	$(call handoff_sdc_check,ttm_beam,$*,slow)
	$(call handoff_sdc_check,ttm_beam,$*,fast)
	@touch $@

$(HANDOFF_WORK)/ttm_top_%.sdc.ok: $(HANDOFF_TOP)/ttm_top_%.sdc $(HANDOFF_TOP)/ttm_top.v \
		$(HANDOFF_TOP)/ttm_top_slow.spef $(HANDOFF_TOP)/ttm_top_fast.spef \
		$(foreach corner,slow fast,$(HANDOFF_BEAM)/ttm_beam_$(handoff_cells_$(corner)).lib) $(HANDOFF_SDC_CHECK_INPUTS)
	$(call handoff_sdc_check,ttm_top,$*,slow)
	$(call handoff_sdc_check,ttm_top,$*,fast)
	@touch $@

# ----------------------------------------------------------------
# Chip LEF and Liberty
# ----------------------------------------------------------------
# Each corner in a session of its own, the partitions by their own
# Liberty views, the chip's wires from HANDOFF_TOP_LIB_SPEF where set
HANDOFF_TOP_LIBS = $(foreach corner,$(BEAM_CORNERS),$(HANDOFF_TOP)/ttm_top_$(corner).lib)
$(HANDOFF_TOP)/ttm_top.lef $(HANDOFF_TOP_LIBS) &: $(HANDOFF_WORK)/inputs.md5 scripts/handoff_abstract.tcl \
		scripts/handoff_common.tcl
	@mkdir -p $(HANDOFF_TOP)
	rm -f $(HANDOFF_TOP)/ttm_top.lef $(HANDOFF_TOP_LIBS)
	for corner in slow typ fast; do \
		HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_TOP) HANDOFF_WORK=$(HANDOFF_WORK) \
			HANDOFF_SPEF=$(call handoff_corner,$(HANDOFF_TOP_LIB_SPEF),$$corner) \
			$(call handoff_layout,scripts/handoff_abstract.tcl,abstract_ttm_top_$$corner,ttm_top); \
	done

# ----------------------------------------------------------------
# Pin order and pin margins
# ----------------------------------------------------------------
$(HANDOFF)/pin_order.csv $(HANDOFF)/pin_order.rst &: $(HANDOFF_WORK)/inputs.md5 scripts/handoff_pins.py
	python3 scripts/handoff_pins.py --def $(HANDOFF_TOP_RUN)/final.def --lef $(PLATFORM)/lef/sg13g2_io.lef \
		--lef $(PLATFORM)/lef/bondpad_70x70.lef --csv $(HANDOFF)/pin_order.csv --rst $(HANDOFF)/pin_order.rst

# The check at both corners on the final top, whatever TOP_STAGE says. A
# miss (exit 1) is reported in the table; a check that cannot run stops
# the hand-off, and so does a table that is missing or short.
$(HANDOFF)/pin_margins.csv $(HANDOFF)/pin_margins.rst &: $(HANDOFF_WORK)/inputs.md5 scripts/check_pin_margins.tcl \
		scripts/check_common.tcl scripts/pin_report.py
	rm -f $(HANDOFF_WORK)/pin_margins_slow.csv $(HANDOFF_WORK)/pin_margins_fast.csv
	@for corner in slow fast; do \
		log=$(HANDOFF_WORK)/pin_margins_$$corner.log; \
		CHECK_OUT=$(HANDOFF_WORK) CHECK_CORNER=$$corner CHECK_MODE=func CHECK_FAULTS= CHECK_TOP_STAGE=final \
			CHECK_TOP_NETLIST=$(HANDOFF_TOP_RUN)/final.v CHECK_TOP_SPEF=$(HANDOFF_TOP_SPEF) \
			CHECK_BEAM_NETLIST=$(HANDOFF_BEAM_RUN)/final.v CHECK_BEAM_SPEF=$(HANDOFF_BEAM_SPEF) \
			$(call layout_check,scripts/check_pin_margins.tcl,$(CHECK_SECONDS)) > $$log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL) ' $$log; \
		[ $$status -le 1 ] || { tail -5 $$log; exit 1; }; \
	done
	python3 scripts/pin_report.py --corner slow $(HANDOFF_WORK)/pin_margins_slow.csv \
		--corner fast $(HANDOFF_WORK)/pin_margins_fast.csv --csv $(HANDOFF)/pin_margins.csv --rst $(HANDOFF)/pin_margins.rst

# ----------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------
HANDOFF_VIEWS = \
	$(addprefix $(HANDOFF_BEAM)/,$(HANDOFF_BEAM_COPIES) ttm_beam.v ttm_beam_pwr.v ttm_beam_slow.spef ttm_beam_fast.spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BEAM)/ttm_beam_$(mode).sdc) \
	$(addprefix $(HANDOFF_TOP)/,ttm_top.gds ttm_top.v ttm_top_pwr.v ttm_top_slow.spef ttm_top_fast.spef ttm_top.lef) \
	$(HANDOFF_TOP_LIBS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/ttm_top_$(mode).sdc) \
	$(addprefix $(HANDOFF)/,pin_order.csv pin_order.rst pin_margins.csv pin_margins.rst)
HANDOFF_SDC_CHECKS = $(foreach level,ttm_beam ttm_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)_$(mode).sdc.ok))

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_SDC_CHECKS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF) --out $@ --skip work \
		$(foreach view,$(HANDOFF_VIEWS),--expect $(patsubst $(HANDOFF)/%,%,$(view)))

handoff: $(HANDOFF)/manifest.txt
	@echo "handoff: views in $(HANDOFF), listed in $(HANDOFF)/manifest.txt"

# ----------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------
# The ECO's databases and final files, with the corner parasitics of
# both levels copied and read by the chip's Liberty views, and the ECO
# partition's own views. The ECO levels are never rebuilt from here.
eco-handoff:
	$(MAKE) handoff HANDOFF=$(ECO)/handoff HANDOFF_BEAM_VIEWS=$(BEAM_ECO) \
		HANDOFF_BEAM_RUN=$(BEAM_ECO) HANDOFF_BEAM_DB=eco.odb HANDOFF_BEAM_SPEF=$(BEAM_ECO)/route_CORNER.spef \
		HANDOFF_BEAM_EXTRACT= HANDOFF_TOP_RUN=$(TOP_ECO) HANDOFF_TOP_DB=eco.odb \
		HANDOFF_TOP_SPEF=$(TOP_ECO)/route_CORNER.spef HANDOFF_TOP_LIB_SPEF=$(TOP_ECO)/route_CORNER.spef
	$(MAKE) handoff-corner-check HANDOFF=$(ECO)/handoff

# The slow and fast SPEF of each level carry the capacitance scaling of
# sign-off's maximum and minimum RC.
handoff-corner-check:
	@for level in ttm_beam ttm_top; do \
		grep -qxF '*C_UNIT $(RC_CAP_SLOW) PF' $(HANDOFF)/$$level/$${level}_slow.spef \
			&& grep -qxF '*C_UNIT $(RC_CAP_FAST) PF' $(HANDOFF)/$$level/$${level}_fast.spef \
			|| { echo "handoff: $$level SPEF not scaled $(RC_CAP_SLOW) at slow and $(RC_CAP_FAST) at fast"; exit 1; }; \
	done
	@echo "handoff: SPEF of both levels scaled $(RC_CAP_SLOW) at slow and $(RC_CAP_FAST) at fast"

# ----------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------
# As for 1.1, from the 1.2 ECO's databases and final files
eco2-handoff:
	$(MAKE) handoff HANDOFF=$(ECO2)/handoff HANDOFF_BEAM_VIEWS=$(BEAM_ECO2) \
		HANDOFF_BEAM_RUN=$(BEAM_ECO2) HANDOFF_BEAM_DB=eco.odb HANDOFF_BEAM_SPEF=$(BEAM_ECO2)/route_CORNER.spef \
		HANDOFF_BEAM_EXTRACT= HANDOFF_TOP_RUN=$(TOP_ECO2) HANDOFF_TOP_DB=eco.odb \
		HANDOFF_TOP_SPEF=$(TOP_ECO2)/route_CORNER.spef HANDOFF_TOP_LIB_SPEF=$(TOP_ECO2)/route_CORNER.spef
	$(MAKE) handoff-corner-check HANDOFF=$(ECO2)/handoff
