# ----------------------------------------------------------------
# proofs.mk  Release 2.0 proven against release 1.2
# ----------------------------------------------------------------

GATED_PROOFS             := $(GATED)/proofs
GATED_PORT_PROOFS        ?=
GATED_PROOF_THREADS      ?= 4
GATED_PROOF_BUDGET       ?= 1800
GATED_PROOF_LIMIT        := $(shell echo $$(( $(GATED_PROOF_BUDGET) + 120 )))
GATED_PROOF_RESET_CYCLES ?= 8

.PHONY: gated-proofs gated-proofs-bad

# ----------------------------------------------------------------
# Settings
# ----------------------------------------------------------------
# Each side reads every RTL file of its copy, packages first. The
# partition is a box in the chip, and a module proven at its ports is a
# box in the proofs of both levels.
gated_proof_files = { ls $(1)/rtl/*/*_pkg.sv; ls $(1)/rtl/*/*.sv | grep -v '_pkg\.sv$$'; } > $(2)

GATED_PROOF_LIBS        := $(CELL_LIB) $(TOP_IO_LIB) $(BEAM_LIBS)
GATED_PROOF_CLOCKS      := core_clk rec_clk fe_clk0 fe_clk1 fe_clk2 fe_clk3
GATED_PROOF_PORT_CLOCKS := $(GATED_PROOF_CLOCKS) fe_clk clk read_clk write_clk
GATED_PROOF_RESETS      := rst_n=0 core_rst_n=0 rec_rst_n=0 fe_rst_n=0 read_rst_n=0 write_rst_n=0 arst_n=0

# ----------------------------------------------------------------
# One proof
# ----------------------------------------------------------------
# $(call gated_proof,FOLDER,NAME,TOP,SOURCE,LIBS,BOXES,JOB_OPTIONS)
# compares TOP of the reference sources (golden) with TOP of SOURCE.
define gated_proof
	rm -rf $(1) && mkdir -p $(1)/work
	$(call gated_proof_files,$(GATED_REF),$(1)/work/golden.f)
	$(call gated_proof_files,$(4),$(1)/work/candidate.f)
	for side in golden candidate; do \
		{ $(call proof_netlist,$(3),$(1)/work/$$side.f,$(1)/work/$$side.v,$(5),$(6),$(GATED_PROOF_THREADS)) \
		&& $(call proof_boxes,$(3),$(1)/work/$$side.f,$(1)/work/$$side.boxes,$(5),$(6),$(GATED_PROOF_THREADS)); } \
			> $(1)/work/$$side.log 2>&1 || { tail -20 $(1)/work/$$side.log; exit 1; }; \
	done
	$(proof_job) --folder $(1) --top $(3) --golden $(1)/work/golden.v --candidate $(1)/work/candidate.v \
		--golden-boxes $(1)/work/golden.boxes --candidate-boxes $(1)/work/candidate.boxes \
		$(foreach lib,$(5),--lib $(lib)) --pad-lib $(TOP_IO_LIB) \
		--budget $(GATED_PROOF_BUDGET) --threads $(GATED_PROOF_THREADS) $(7)
	@$(call proof,$(1),$(2),$(GATED_PROOF_LIMIT))
	@cat $(1)/summary.txt
endef

# ----------------------------------------------------------------
# Registers paired one to one
# ----------------------------------------------------------------
# A clock gate stands for the enable of its registers, and scan_en is
# held low, as 1.2 reads it only at the output FIFO's gates. A gate on
# registers with a reset also opens while the reset is low, so the
# resets are held inactive here and judged by the proofs at the ports.
# The partition is paired whole. At the chip the internal resets come
# from synchronizers and cannot be held, so each gated module of the
# top is paired by itself, with its reset inputs held.
GATED_PROOF_INACTIVE := rst_n=1 core_rst_n=1 rec_rst_n=1 fe_rst_n=1 read_rst_n=1 write_rst_n=1

$(GATED_PROOFS)/ttm_beam/status: $(GATED_SRC)/ready $(GATED_REF)/ready FORCE
	$(call gated_proof,$(GATED_PROOFS)/ttm_beam,partition ttm_beam,ttm_beam,$(GATED_SRC),$(CELL_LIB) $(BEAM_LIBS), \
		$(filter-out ttm_beam ttm_top,$(GATED_PORT_PROOFS)),--registers paired --clock core_clk \
		--constant scan_en=0 --constant rst_n=1)

$(GATED_PROOFS)/paired_%/status: $(GATED_SRC)/ready $(GATED_REF)/ready FORCE
	$(call gated_proof,$(GATED_PROOFS)/paired_$*,paired $*,$*,$(GATED_SRC),$(GATED_PROOF_LIBS), \
		$(filter-out $*,ttm_beam),--registers paired --present-only \
		$(addprefix --clock ,$(GATED_PROOF_PORT_CLOCKS)) $(addprefix --constant ,scan_en=0 $(GATED_PROOF_INACTIVE)))

# ----------------------------------------------------------------
# Modules at their ports, registers free, after a reset
# ----------------------------------------------------------------
# New enables and removed registers are judged by the module's ports
# alone, and so is the reset of every gated register. Modules below it
# stay whole but for the partition, which is proven on its own. Clocks,
# resets and scan_en count where the module has them. Every reset is
# released by a synchronizer after a clock edge, never at one (race:
# hold).
$(GATED_PROOFS)/port_%/status: $(GATED_SRC)/ready $(GATED_REF)/ready FORCE
	$(call gated_proof,$(GATED_PROOFS)/port_$*,module $*,$*,$(GATED_SRC),$(GATED_PROOF_LIBS), \
		$(filter-out $*,ttm_beam),--registers free --present-only --race hold \
		$(addprefix --clock ,$(GATED_PROOF_PORT_CLOCKS)) $(addprefix --reset ,$(GATED_PROOF_RESETS)) \
		--reset-cycles $(GATED_PROOF_RESET_CYCLES) --constant scan_en=0)

# ----------------------------------------------------------------
# Targets
# ----------------------------------------------------------------
GATED_PAIRED_MODULES ?=
GATED_PROOF_STATUS := $(GATED_PROOFS)/ttm_beam/status \
	$(foreach module,$(GATED_PAIRED_MODULES),$(GATED_PROOFS)/paired_$(module)/status) \
	$(foreach module,$(GATED_PORT_PROOFS),$(GATED_PROOFS)/port_$(module)/status)

gated-proofs: $(GATED_PROOF_STATUS)
	@failed=0; for status in $^; do [ "$$(cat $$status)" = 0 ] || failed=1; done; \
	[ $$failed -eq 0 ] || { echo "gated-proofs: a proof failed"; exit 1; }

# The partition proof on 2.0 with the watermark gate's enable inverted
# must not pass, and must name the watermark among the points that
# differ. The checker finds the difference but may end without a trace
# (exit 2), which fails a proof as surely as exit 1.
GATED_PROOF_BAD := $(GATED_PROOFS)/bad
$(GATED_PROOF_BAD)/src/ready: $(GATED_SRC)/ready tests/cases/gated_bad_enable.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(GATED_SRC)/rtl $(@D)/
	patch -s -p1 -d $(@D) --no-backup-if-mismatch < tests/cases/gated_bad_enable.patch
	touch $@

$(GATED_PROOF_BAD)/proof/status: $(GATED_PROOF_BAD)/src/ready $(GATED_REF)/ready FORCE
	$(call gated_proof,$(GATED_PROOF_BAD)/proof,seeded enable ttm_beam,ttm_beam,$(GATED_PROOF_BAD)/src,$(CELL_LIB) $(BEAM_LIBS), \
		$(filter-out ttm_beam ttm_top,$(GATED_PORT_PROOFS)),--registers paired --clock core_clk \
		--constant scan_en=0 --constant rst_n=1)

gated-proofs-bad: $(GATED_PROOF_BAD)/proof/status
	@status=$$(cat $<); \
	if [ "$$status" = 1 -o "$$status" = 2 ] && grep -q 'points that differ.*u_regs\.watermark' $(GATED_PROOF_BAD)/proof/run.log; then \
		echo "gated-proofs-bad: the seeded enable is found (exit $$status, u_regs.watermark differs)"; \
	else \
		echo "gated-proofs-bad: the seeded enable should fail the proof at u_regs.watermark, got exit $$status"; exit 1; \
	fi
