# ----------------------------------------------------------------
# stall.mk  Partition port bound across a credit stall
# ----------------------------------------------------------------

STALL_RTL   ?= build/gated/src/rtl
STALL_READY ?= build/gated/src/ready
STALL_BUILD ?= build/unit/beam_stall
STALL_PATCH := gated/port_bound.patch
STALL_BENCH := tests/unit/beam/tb_beam_stall.sv
STALL_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref

STALL_MODELS := $(STALL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(STALL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(STALL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(STALL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	-v $(STALL_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(STALL_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

STALL_MODULES := beam/ttm_beam_pkg.sv beam/ttm_sram_cal.sv beam/ttm_sram_fifo.sv beam/ttm_beam_decode.sv \
	beam/ttm_beam_extend.sv beam/ttm_beam_calib.sv beam/ttm_beam_correct.sv beam/ttm_beam_tag.sv \
	beam/ttm_beam_gate.sv beam/ttm_beam_admit.sv beam/ttm_chan_fifo.sv beam/ttm_beam_bound.sv \
	beam/ttm_beam_regs.sv beam/ttm_bist_collar.sv beam/ttm_beam.sv merge/ttm_beam_tree.sv \
	merge/ttm_prefetch.sv merge/ttm_merge_node.sv top/ttm_clock_gate.sv

# $(call stall_build,RTL,FOLDER) builds the bench on the sources in RTL
stall_build = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
	--timescale 1ns/1ps +define+FUNCTIONAL --top-module tb_beam_stall -Mdir $(2) \
	$(STALL_MODELS) $(addprefix $(1)/,$(STALL_MODULES)) $(STALL_BENCH) >$(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

.PHONY: unit-beam-stall unit-beam-stall-bad

unit-beam-stall: $(STALL_READY)
	mkdir -p $(STALL_BUILD)
	$(call stall_build,$(STALL_RTL),$(STALL_BUILD)/mended)
	$(STALL_BUILD)/mended/Vtb_beam_stall 2>&1 | tee $(STALL_BUILD)/mended_run.log | grep '^PASS'

# Without the port mend a dropped root record waits for a credit, and
# the bench must catch the bound that the port shows meanwhile.
unit-beam-stall-bad: $(STALL_READY)
	rm -rf $(STALL_BUILD)/faulty
	mkdir -p $(STALL_BUILD)/faulty
	cp -r $(STALL_RTL) $(STALL_BUILD)/faulty/rtl
	patch -s -R -p1 -d $(STALL_BUILD)/faulty --no-backup-if-mismatch < $(STALL_PATCH)
	! cmp -s $(STALL_RTL)/merge/ttm_beam_tree.sv $(STALL_BUILD)/faulty/rtl/merge/ttm_beam_tree.sv
	$(call stall_build,$(STALL_BUILD)/faulty/rtl,$(STALL_BUILD)/faulty/bench)
	$(STALL_BUILD)/faulty/bench/Vtb_beam_stall >$(STALL_BUILD)/faulty_run.log 2>&1; \
	if grep -q '^PASS' $(STALL_BUILD)/faulty_run.log; then \
	  echo "bench passed the sources without the port mend"; exit 1; \
	fi
	grep '^FAIL' $(STALL_BUILD)/faulty_run.log
