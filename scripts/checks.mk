# ----------------------------------------------------------------
# checks.mk  The project's own checks beside sign-off
# ----------------------------------------------------------------

CHECKS         := build/checks
CHECK_CORNERS  := slow fast
CHECK_MODES    := func shift
# Seconds a check session may take before it counts as failed
CHECK_SECONDS  ?= 1800

.PHONY: antenna-strict checks estimates check-flat-timing check-clock-tree check-pin-margins check-utilization check-ir-split \
	check-tm2-spacing check-clock-slew check-scan-shift check-x-reset checks-faults

checks: check-flat-timing check-clock-tree check-pin-margins check-utilization check-ir-split \
	check-tm2-spacing check-clock-slew check-scan-shift check-x-reset

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------
# The checks read the final top. TOP_STAGE=placed runs them on the placed
# top, through a netlist and wire estimates written from it, and every
# table then says so. A parasitics file name may hold the word CORNER,
# which each session replaces with its corner.
TOP_STAGE         ?= final
TOP_FINAL_DEF     ?= $(TOP)/final.def
TOP_FINAL_NETLIST ?= $(TOP)/final.v
TOP_FINAL_SPEF    ?= $(TOP)/route_CORNER.spef
TOP_FINAL_GDS     ?= $(TOP)/ttm_top.gds
TOP_PLACED_DB     ?= $(TOP)/placed.odb
TOP_PLACED_DEF    ?= $(TOP)/placed.def

ifeq ($(TOP_STAGE),placed)
CHECK_TOP_LAYOUT  := $(TOP_PLACED_DB)
CHECK_TOP_NETLIST := $(CHECKS)/placed/ttm_top.v
CHECK_TOP_SPEF    := $(CHECKS)/placed/ttm_top.spef
CHECK_TOP_VIEWS   := $(CHECK_TOP_NETLIST)
CHECK_STAGE_NAME  := placed database, estimated wires
else ifeq ($(TOP_STAGE),final)
CHECK_TOP_LAYOUT  := $(TOP_FINAL_DEF)
CHECK_TOP_NETLIST := $(TOP_FINAL_NETLIST)
CHECK_TOP_SPEF    := $(TOP_FINAL_SPEF)
CHECK_TOP_VIEWS   :=
CHECK_STAGE_NAME  := final layout
else
$(error TOP_STAGE is final or placed)
endif

# The partition run whose routed netlist, parasitics and database the
# checks read
CHECK_BEAM_RUN     ?= $(BEAM)
CHECK_BEAM_NETLIST  = $(CHECK_BEAM_RUN)/final.v
CHECK_BEAM_SPEF     = $(CHECK_BEAM_RUN)/route.spef
CHECK_BEAM_DB       = $(CHECK_BEAM_RUN)/route.odb

export CHECK_TOP_STAGE   = $(TOP_STAGE)
export CHECK_TOP_LAYOUT
export CHECK_TOP_NETLIST
export CHECK_TOP_SPEF
export CHECK_BEAM_NETLIST
export CHECK_BEAM_SPEF
export CHECK_BEAM_DB
export CHECK_BEAM_LEF    = $(TOP_BEAM_LEF)

# Netlist and wire estimates of the placed top
$(CHECKS)/placed/ttm_top.v: $(TOP_PLACED_DB) scripts/check_placed_top.tcl
	mkdir -p $(@D)
	CHECK_BEAM_LIB=$(TOP_BEAM_LIB) CHECK_TOP_LAYOUT=$(TOP_PLACED_DB) CHECK_TOP_SPEF=$(CHECKS)/placed/ttm_top.spef \
		CHECK_TOP_NETLIST=$@ $(call layout_check,scripts/check_placed_top.tcl,$(CHECK_SECONDS)) \
		> $(CHECKS)/placed/views.log 2>&1 || { tail -5 $(CHECKS)/placed/views.log; rm -f $@; exit 1; }

# The flat checks time the partition's own netlist inside the top, so the
# top must have been built on the views of that same partition run.
define check_same_partition
	@for view in $(TOP_BEAM_LEF) $(TOP_BEAM_LIB); do \
		cmp -s $$view $(CHECK_BEAM_RUN)/$$(basename $$view) \
			|| { echo "FAIL the top's partition view $$view is not that of $(CHECK_BEAM_RUN)"; exit 2; }; \
	done
endef

# Tool messages are left out of the tables shown
check_table = grep -Ev '^(read |wrote |generated-by|\[INFO|\[WARNING)' $(1)

# $(call check_sessions,NAME,SCRIPT,CORNERS,MODES) runs a layout check once for
# each corner and mode, each in a session of its own, and fails after all
# have run if any failed.
define check_sessions
	@mkdir -p $(CHECKS)
	@failed=""; \
	for corner in $(3); do for mode in $(4); do \
		log=$(CHECKS)/$(1)_$${mode}_$${corner}.log; \
		CHECK_CORNER=$$corner CHECK_MODE=$$mode $(call layout_check,$(2),$(CHECK_SECONDS)) > $$log 2>&1; \
		status=$$?; $(call check_table,$$log); \
		[ $$status -eq 0 ] || failed="$$failed $$mode/$$corner (exit $$status)"; \
	done; done; \
	[ -z "$$failed" ] || { echo "$(1) failed:$$failed"; exit 1; }
endef

# ----------------------------------------------------------------
# Timing across the hierarchy
# ----------------------------------------------------------------
check-flat-timing: $(CHECK_TOP_VIEWS)
	$(check_same_partition)
	$(call check_sessions,flat_timing,scripts/check_flat_timing.tcl,$(CHECK_CORNERS),$(CHECK_MODES))

check-clock-tree: $(CHECK_TOP_VIEWS)
	$(check_same_partition)
	$(call check_sessions,clock_tree,scripts/check_clock_tree.tcl,$(CHECK_CORNERS),func)

check-pin-margins: $(CHECK_TOP_VIEWS)
	$(check_same_partition)
	$(call check_sessions,pin_margins,scripts/check_pin_margins.tcl,$(CHECK_CORNERS),func)

# ----------------------------------------------------------------
# Planning estimates
# ----------------------------------------------------------------
# The node loop and core_clk's tree segments at the slow corner, beside
# the specification's planning estimates (section 12). A measurement,
# not a check: it fails only where a figure cannot be measured.
estimates: $(CHECK_TOP_VIEWS)
	$(check_same_partition)
	$(call check_sessions,estimates,scripts/measure_estimates.tcl,slow,func)

# The paths that the 1.1 and 1.2 ECOs change, setup at slow and hold at
# fast. A measurement, which fails only where a path cannot be found.
.PHONY: eco-paths
eco-paths: $(CHECK_TOP_VIEWS)
	$(check_same_partition)
	$(call check_sessions,eco_paths,scripts/measure_eco_paths.tcl,slow fast,func)

# ----------------------------------------------------------------
# Floorplan and power
# ----------------------------------------------------------------
check-utilization:
	@mkdir -p $(CHECKS)
	@status=0; \
	for level in ttm_beam ttm_top; do \
		CHECK_LEVEL=$$level $(call layout_check,scripts/check_utilization.tcl,$(CHECK_SECONDS)) \
			> $(CHECKS)/utilization_$$level.log 2>&1 || status=1; \
		$(call check_table,$(CHECKS)/utilization_$$level.log); \
	done; exit $$status

# The partition's own run first; the top's run reads its figures.
check-ir-split:
	@mkdir -p $(CHECKS)/ir
	@CHECK_LEVEL=ttm_beam CHECK_IR_FIGURES=$(CHECKS)/ir/ttm_beam.txt \
		$(call layout_check,scripts/check_ir_split.tcl,$(CHECK_SECONDS)) > $(CHECKS)/ir_ttm_beam.log 2>&1 \
		|| { $(call check_table,$(CHECKS)/ir_ttm_beam.log); exit 1; }
	@CHECK_LEVEL=ttm_top CHECK_IR_FIGURES=$(CHECKS)/ir/ttm_beam.txt CHECK_OUT=$(CHECKS)/ir \
		CHECK_BEAM_LIB_TYPICAL=$(TOP_BEAM_LIB_TYPICAL) \
		$(call layout_check,scripts/check_ir_split.tcl,$(CHECK_SECONDS)) > $(CHECKS)/ir_ttm_top.log 2>&1; \
		status=$$?; $(call check_table,$(CHECKS)/ir_ttm_top.log); exit $$status

# Wide TopMetal2 lines on the GDS of the final top, or on the placed DEF
# with the views it was made with
CHECK_TM2_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
	$(PLATFORM)/lef/bondpad_70x70.lef $(abspath $(TOP_BEAM_LEF))
ifeq ($(TOP_STAGE),placed)
CHECK_TM2_LAYOUT = --def $(TOP_PLACED_DEF) $(foreach lef,$(CHECK_TM2_LEFS),--lef $(lef)) --map $(PLATFORM)/sg13g2.map
else
CHECK_TM2_LAYOUT = --gds $(TOP_FINAL_GDS)
endif
check-tm2-spacing:
	@mkdir -p $(CHECKS)
	@timeout $(CHECK_SECONDS) python3 scripts/check_tm2_spacing.py $(CHECK_TM2_LAYOUT) --top ttm_top \
		--stage "$(CHECK_STAGE_NAME)" > $(CHECKS)/tm2_spacing.log 2>&1; \
		status=$$?; cat $(CHECKS)/tm2_spacing.log; exit $$status

# The kit's antenna deck with the diode credit of a net taken from its
# own diodes only, on the final chip GDS, where nets cross the
# partitions' edges. A ratio up to 220 may stand. It runs apart from the
# checks, since it takes about an hour.
ANTENNA_SECONDS ?= 7200
antenna-strict:
	@mkdir -p $(CHECKS)/antenna_strict
	@timeout $(ANTENNA_SECONDS) python3 scripts/antenna_strict.py --gds $(abspath $(TOP_FINAL_GDS)) --top ttm_top \
		--out $(CHECKS)/antenna_strict --threads $(THREADS) > $(CHECKS)/antenna_strict.log 2>&1; \
		status=$$?; cat $(CHECKS)/antenna_strict.log; exit $$status

# Every constraints file of both levels is searched for a clock-path
# slew limit, and each one found is measured at every corner.
CHECK_SDCS = $(foreach level,ttm_top ttm_beam,$(foreach mode,$(CHECK_MODES),\
	--sdc $(level) $(mode) constraints/$(level)_$(mode).sdc))
check-clock-slew: $(CHECK_TOP_VIEWS)
	@mkdir -p $(CHECKS)
	@python3 scripts/check_clock_slew.py $(CHECK_SDCS) --corners $(CHECK_CORNERS) \
		--layout "$(call layout_check,,$(CHECK_SECONDS))" --log $(CHECKS)

# ----------------------------------------------------------------
# Simulation of the final netlist
# ----------------------------------------------------------------
CHECK_SEED := 1

# Cells for the scan shift, from the function of their Liberty views
YOSYS ?= yosys
CHECK_SCAN_MODELS = $(CHECKS)/models/cells.v $(CHECKS)/models/srams.v
$(CHECK_SCAN_MODELS) &: scripts/checks.mk
	mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		read_liberty -ignore_miss_func $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
		$(foreach sram,$(BEAM_SRAM),read_liberty -lib $(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib;) \
		write_verilog -noattr $(CHECKS)/models/cells.v; write_verilog -noattr -blackboxes $(CHECKS)/models/srams.v" \
		> $(CHECKS)/models/models.log 2>&1 || { cat $(CHECKS)/models/models.log; exit 1; }

# $(call check_simulation,NAME,SCRIPT,BENCH,MODELS,FOLDER,TOP_NETLIST,BEAM_NETLIST)
# writes the bench, runs it and judges its report, as one command.
check_simulation = rm -rf $(5) && mkdir -p $(5) \
	&& python3 $(2) prepare --top-netlist $(6) --beam-netlist $(7) --models $(4) --out $(5) \
	&& { $(call simulate_netlist,$(3),-f $(5)/files.f,$(CHECK_SEED),$(CHECK_SECONDS)) > $(5)/simulation.log 2>&1; \
	python3 $(2) judge $(if $(findstring scan,$(1)),--chains $(5)/chains.txt) --log $(5)/simulation.log \
	--status $$? --stage "$(CHECK_STAGE_NAME)"; }

check-scan-shift: $(CHECK_TOP_VIEWS) $(CHECK_SCAN_MODELS)
	@$(call check_simulation,scan,scripts/check_scan_shift.py,scan_tb,$(CHECK_SCAN_MODELS),$(CHECKS)/scan,\
		$(CHECK_TOP_NETLIST),$(CHECK_BEAM_NETLIST))

# The kit's own cell models, four-state, for the reset check
CHECK_XRESET_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach sram,$(BEAM_SRAM),$(KIT)/sg13g2_sram/verilog/$(sram).v)

check-x-reset: $(CHECK_TOP_VIEWS)
	@$(call check_simulation,xreset,scripts/check_x_reset.py,x_reset_tb,$(CHECK_XRESET_MODELS),$(CHECKS)/xreset,\
		$(CHECK_TOP_NETLIST),$(CHECK_BEAM_NETLIST))

# ----------------------------------------------------------------
# Seeded faults
# ----------------------------------------------------------------
# Each check runs once on a deliberately bad input from tests/cases and
# must fail on it, naming the fault.
CHECK_FAULTS_DIR := $(CHECKS)/faults

# $(call check_expect_miss,NAME,PATTERN,COMMAND)
define check_expect_miss
	@mkdir -p $(CHECK_FAULTS_DIR)
	@{ $(3); } > $(CHECK_FAULTS_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 2 ]; then \
		echo "$(1): expected a miss on the seeded fault, got exit $$status"; tail -5 $(CHECK_FAULTS_DIR)/$(1).log; exit 1; fi; \
	grep -Eq '$(2)' $(CHECK_FAULTS_DIR)/$(1).log || { echo "$(1): the seeded fault is not reported"; exit 1; }; \
	echo "$(1): fails on its seeded fault, exit $$status:"; grep -E '$(2)' $(CHECK_FAULTS_DIR)/$(1).log | head -3 | sed 's/^/    /'
endef

checks-faults: $(CHECK_TOP_VIEWS) $(CHECK_SCAN_MODELS)
	$(call check_expect_miss,flat_timing,^rec_clk +setup .*FAIL,\
		CHECK_CORNER=slow CHECK_MODE=func CHECK_FAULTS=tests/cases/check_flat_timing_faults.tcl \
		$(call layout_check,scripts/check_flat_timing.tcl,$(CHECK_SECONDS)))
	$(call check_expect_miss,clock_tree,^fe_clk0 +(all|capture) .*FAIL,\
		CHECK_CORNER=slow CHECK_FAULTS=tests/cases/check_clock_tree_faults.tcl \
		$(call layout_check,scripts/check_clock_tree.tcl,$(CHECK_SECONDS)))
	$(call check_expect_miss,estimates,^FAIL node top pair 0,\
		CHECK_CORNER=slow CHECK_FAULTS=tests/cases/measure_estimates_faults.tcl \
		$(call layout_check,scripts/measure_estimates.tcl,$(CHECK_SECONDS)))
	$(call check_expect_miss,eco_paths,^FAIL no timed path for shot unit missed groups,\
		CHECK_CORNER=slow CHECK_MODE=func CHECK_FAULTS=tests/cases/measure_eco_paths_faults.tcl \
		$(call layout_check,scripts/measure_eco_paths.tcl,$(CHECK_SECONDS)))
	$(call check_expect_miss,pin_margins,^fe_lane0\[3\] .*FAIL,\
		CHECK_CORNER=slow CHECK_FAULTS=tests/cases/check_pin_margins_faults.tcl \
		$(call layout_check,scripts/check_pin_margins.tcl,$(CHECK_SECONDS)))
	$(call check_expect_miss,pin_margins_spi,^spi_miso +(rise|fall) .*FAIL,\
		CHECK_CORNER=slow CHECK_FAULTS=tests/cases/check_pin_margins_spi_faults.tcl \
		$(call layout_check,scripts/check_pin_margins.tcl,$(CHECK_SECONDS)))
	$(call check_expect_miss,utilization_ttm_beam,^placed utilization .*FAIL,\
		CHECK_LEVEL=ttm_beam CHECK_FAULTS=tests/cases/check_utilization_faults.tcl \
		$(call layout_check,scripts/check_utilization.tcl,$(CHECK_SECONDS)))
	$(call check_expect_miss,utilization_ttm_top,^u_beam0 - u_beam3 .*FAIL,\
		CHECK_LEVEL=ttm_top CHECK_FAULTS=tests/cases/check_utilization_faults.tcl \
		$(call layout_check,scripts/check_utilization.tcl,$(CHECK_SECONDS)))
	$(call check_expect_miss,ir_split,^VDD +ttm_beam.*FAIL,\
		CHECK_LEVEL=ttm_top CHECK_IR_FIGURES=tests/cases/check_ir_split_beam.txt CHECK_OUT=$(CHECK_FAULTS_DIR)/ir \
		CHECK_BEAM_LIB_TYPICAL=$(TOP_BEAM_LIB_TYPICAL) \
		$(call layout_check,scripts/check_ir_split.tcl,$(CHECK_SECONDS)))
	$(call check_expect_miss,tm2_spacing,^stretches closer than 5 um .*FAIL,\
		python3 scripts/check_tm2_spacing.py --def tests/cases/check_tm2_spacing_bad.def \
		--lef $(PLATFORM)/lef/sg13g2_tech.lef --map $(PLATFORM)/sg13g2.map --top tm2_case --stage "seeded fault")
	$(call check_expect_miss,antenna_strict,^FAIL +Ant.b_Metal2: ratio 251.5,\
		python3 scripts/antenna_strict.py --gds none --top ttm_top --out $(CHECK_FAULTS_DIR)/antenna_strict \
		--report tests/cases/antenna_strict_bad.lyrdb)
	$(call check_expect_miss,clock_slew,^core_clk .*FAIL,\
		python3 scripts/check_clock_slew.py --sdc ttm_beam func tests/cases/check_clock_slew_tight.sdc \
		--corners slow --layout "$(call layout_check,,$(CHECK_SECONDS))" --log $(CHECK_FAULTS_DIR))
	@sed -f tests/cases/check_scan_shift_top.sed $(CHECK_TOP_NETLIST) > $(CHECK_FAULTS_DIR)/scan_ttm_top.v
	@sed -f tests/cases/check_scan_shift_beam.sed $(CHECK_BEAM_NETLIST) > $(CHECK_FAULTS_DIR)/scan_ttm_beam.v
	$(call check_expect_miss,scan_shift,^ +0 core_clk .*FAIL,\
		$(call check_simulation,scan,scripts/check_scan_shift.py,scan_tb,$(CHECK_SCAN_MODELS),$(CHECK_FAULTS_DIR)/scan,\
		$(CHECK_FAULTS_DIR)/scan_ttm_top.v,$(CHECK_FAULTS_DIR)/scan_ttm_beam.v))
	@sed -f tests/cases/check_x_reset_top.sed $(CHECK_TOP_NETLIST) > $(CHECK_FAULTS_DIR)/xreset_ttm_top.v
	$(call check_expect_miss,x_reset,^out_valid .*FAIL,\
		$(call check_simulation,xreset,scripts/check_x_reset.py,x_reset_tb,$(CHECK_XRESET_MODELS),$(CHECK_FAULTS_DIR)/xreset,\
		$(CHECK_FAULTS_DIR)/xreset_ttm_top.v,$(CHECK_BEAM_NETLIST)))
