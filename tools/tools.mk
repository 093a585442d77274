# ----------------------------------------------------------------
# tools.mk  Tool commands for synthesis, layout and checks
# ----------------------------------------------------------------

KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,MACRO_LIBS)
SYNTH := gatesyn
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5)
# The same with every module kept, for the cell count by unit
synthesize_units = $(SYNTH) tools/synth_units.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5)

# Reference for the equivalence check, without the scan outputs
# $(call reference,TOP,FILE_LIST,OUT,REMOVED_PORTS,MACRO_LIBS)
reference = $(SYNTH) ref --top $(1) --lib $(CELL_LIB) \
	$(foreach lib,$(5),--lib $(lib)) $(foreach port,$(4),--remove-port $(port)) \
	--threads $(THREADS) -o $(3) -f $(2)

# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------
# $(call layout,SCRIPT)
LAYOUT := laypnr
layout = THREADS=$(THREADS) $(LAYOUT) -threads $(THREADS) -exit $(1)

# $(call layout_check,SCRIPT,SECONDS) runs a check script, which fails
# once it runs past its time limit
layout_check = THREADS=$(THREADS) timeout $(2) $(LAYOUT) -threads $(THREADS) -exit $(1)

# Pictures and GDS merge
OPENROAD := openroad
picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(1)
KLAYOUT := klayout
# $(call gds_merge,DEF,TOP,OUT,LEFS,GDS)
gds_merge = $(KLAYOUT) -zz -rd tech_file=$(PLATFORM)/sg13g2.lyt -rd map_file=$(PLATFORM)/sg13g2.map \
	-rd lefs="$(4)" -rd gds="$(5)" -rd def_file=$(1) -rd top=$(2) -rd out=$(3) -r scripts/gds_merge.py
# $(call gds_finish,GDS,DEF,TOP,OUT,SCRIPT) runs a script with the kit's
# technology and cell libraries loaded (seal ring, fill)
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
gds_finish = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
	-rd gds=$(1) -rd def_file=$(2) -rd top=$(3) -rd out=$(4) -r $(5)

# ----------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------
# $(call equivalence,FOLDER) runs the folder's job.yaml in its real
# folder, with the inputs one folder below.
EQUIV := eqcheck
equivalence = cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1
equivalence_job = python3 tools/eqcheck_job.py

# Proofs of one release against another. Each side is written as the
# synthesis front end reads it, in generic gates before optimisation,
# with every register under its own name and polarity.
# $(call proof_netlist,TOP,FILE_LIST,OUT,LIBS,BOXED_MODULES,THREADS)
proof_netlist = $(SYNTH) --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	--boxes-by-parameters --registers keep --same-polarity --threads $(6) \
	--dump blast=$(3).gates.v --stop-after blast -f $(2) && mv $(3).gates.v $(3)
# $(call proof_boxes,TOP,FILE_LIST,OUT,LIBS,BOXED_MODULES,THREADS) writes the
# ports of the boxes
proof_boxes = $(SYNTH) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	--boxes-by-parameters --threads $(6) -o $(3).ref.v -f $(2) && mv $(3).ref.v.boxes $(3)
proof_job = python3 tools/proof_job.py
# $(call proof,FOLDER,NAME,SECONDS) runs the folder's job.yaml in its real
# folder and stops it past SECONDS. It writes the exit status to status and
# one line to summary.txt. Only exit 0 passes: 2 is no answer.
proof = cd "$$(realpath $(1))" && start=$$(date +%s) && \
	{ timeout $(3) $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	verdict=$$(sed -n 's/.*Verdict: //p' run.log | tail -1 | cut -c1-100); \
	if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	echo "$(2): $$result, exit $$status after $$(( $$(date +%s) - start )) s, $${verdict:-no verdict}" > summary.txt; \
	echo $$status > status; }

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------
SIGNOFF := signoff

# ----------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------
# $(call simulate,TOP,FILES,SEED,PLUSARGS) compiles and runs in four states
SIMULATOR := poppy
simulate = $(SIMULATOR) sim --timescale 1ns/1ps $(2) --top $(1) --seed $(3) $(4)
# $(call simulate_netlist,TOP,FILES,SEED,SECONDS) runs a gate-level
# netlist from X, with the cells' timing paths and checks off, and fails
# once it runs past its time limit
simulate_netlist = timeout $(4) $(SIMULATOR) sim --timescale 1ns/1ps -nospecify $(2) --top $(1) --seed $(3)
