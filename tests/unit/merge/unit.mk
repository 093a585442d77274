# ----------------------------------------------------------------
# unit.mk  Unit tests of the merge node and beam tree
# ----------------------------------------------------------------

include tools/tools.mk

MERGE_RTL   ?= rtl/merge
MERGE_TESTS ?= tests/unit/merge
MERGE_BUILD ?= build/merge/unit

NODE_FILES = $(MERGE_TESTS)/tb_merge_node.sv $(MERGE_RTL)/ttm_merge_node.sv
TREE_FILES = $(MERGE_RTL)/ttm_beam_tree.sv $(MERGE_RTL)/ttm_prefetch.sv $(MERGE_RTL)/ttm_merge_node.sv
TOP_FILES  = $(MERGE_RTL)/ttm_top_merge.sv $(MERGE_RTL)/ttm_port_buffer.sv $(MERGE_RTL)/ttm_merge_node.sv

VERILATOR_BENCH = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit-merge unit-merge-faults lint-merge

lint-merge:
	verilator --lint-only -Wall $(MERGE_TESTS)/lint.vlt --top-module ttm_beam_tree $(TREE_FILES)
	verilator --lint-only -Wall $(MERGE_TESTS)/lint.vlt --top-module ttm_top_merge $(TOP_FILES)

unit-merge:
	mkdir -p $(MERGE_BUILD)
	$(VERILATOR_BENCH) --top-module tb_merge_node -Mdir $(MERGE_BUILD)/node $(NODE_FILES) >$(MERGE_BUILD)/node_build.log
	$(MERGE_BUILD)/node/Vtb_merge_node | tee $(MERGE_BUILD)/node_run.log | grep -q '^PASS'
	$(VERILATOR_BENCH) --top-module tb_beam_tree -Mdir $(MERGE_BUILD)/tree $(MERGE_TESTS)/tb_beam_tree.sv $(TREE_FILES) >$(MERGE_BUILD)/tree_build.log
	$(MERGE_BUILD)/tree/Vtb_beam_tree | tee $(MERGE_BUILD)/tree_run.log | grep -q '^PASS'
	$(VERILATOR_BENCH) --top-module tb_top_merge -Mdir $(MERGE_BUILD)/top $(MERGE_TESTS)/tb_top_merge.sv $(TOP_FILES) >$(MERGE_BUILD)/top_build.log
	$(MERGE_BUILD)/top/Vtb_top_merge | tee $(MERGE_BUILD)/top_run.log | grep -q '^PASS'
	$(call simulate,tb_merge_node,$(NODE_FILES),1) | grep -q '^PASS'
	$(call simulate,tb_beam_tree,$(MERGE_TESTS)/tb_beam_tree.sv $(TREE_FILES),1) | grep -q '^PASS'
	$(call simulate,tb_top_merge,$(MERGE_TESTS)/tb_top_merge.sv $(TOP_FILES),1) | grep -q '^PASS'

# The benches must fail on a prefetch that shows the beam bound while a
# read is in flight, on one that gives no credit for the same-cycle pop, and
# on a port buffer that gives no credit for the same-cycle pop or leaves
# its input register out of the credit.
unit-merge-faults:
	mkdir -p $(MERGE_BUILD)/faults
	sed 's/assign pending         = .*/assign pending         = 1'"'"'b0;/' $(MERGE_RTL)/ttm_prefetch.sv >$(MERGE_BUILD)/faults/pending.sv
	sed 's/assign fifo_read   = .*/assign fifo_read   = !fifo_empty \&\& room_kept;/' $(MERGE_RTL)/ttm_prefetch.sv >$(MERGE_BUILD)/faults/credit.sv
	! cmp -s $(MERGE_RTL)/ttm_prefetch.sv $(MERGE_BUILD)/faults/pending.sv
	! cmp -s $(MERGE_RTL)/ttm_prefetch.sv $(MERGE_BUILD)/faults/credit.sv
	for fault in pending credit; do \
	  $(VERILATOR_BENCH) --top-module tb_beam_tree -Mdir $(MERGE_BUILD)/faults/$$fault $(MERGE_TESTS)/tb_beam_tree.sv \
	    $(MERGE_RTL)/ttm_beam_tree.sv $(MERGE_BUILD)/faults/$$fault.sv $(MERGE_RTL)/ttm_merge_node.sv >/dev/null || exit 1; \
	  if $(MERGE_BUILD)/faults/$$fault/Vtb_beam_tree | tee $(MERGE_BUILD)/faults/$$fault.log | grep -q '^PASS'; then \
	    echo "$$fault: bench passed a faulty prefetch"; exit 1; \
	  fi; \
	  grep '^FAIL' $(MERGE_BUILD)/faults/$$fault.log | head -3; \
	done
	sed 's/rec_ready <= pop ? room_popped : room_kept;/rec_ready <= room_kept;/' $(MERGE_RTL)/ttm_port_buffer.sv >$(MERGE_BUILD)/faults/port.sv
	sed 's/= {1.b0, count} + {3.b000, in_valid} + /= {1'"'"'b0, count} + /' $(MERGE_RTL)/ttm_port_buffer.sv >$(MERGE_BUILD)/faults/input.sv
	! cmp -s $(MERGE_RTL)/ttm_port_buffer.sv $(MERGE_BUILD)/faults/port.sv
	! cmp -s $(MERGE_RTL)/ttm_port_buffer.sv $(MERGE_BUILD)/faults/input.sv
	for fault in port input; do \
	  $(VERILATOR_BENCH) --top-module tb_top_merge -Mdir $(MERGE_BUILD)/faults/$$fault $(MERGE_TESTS)/tb_top_merge.sv \
	    $(MERGE_RTL)/ttm_top_merge.sv $(MERGE_BUILD)/faults/$$fault.sv $(MERGE_RTL)/ttm_merge_node.sv >/dev/null || exit 1; \
	  if $(MERGE_BUILD)/faults/$$fault/Vtb_top_merge 2>&1 | tee $(MERGE_BUILD)/faults/$$fault.log | grep -q '^PASS'; then \
	    echo "$$fault: bench passed a faulty port buffer"; exit 1; \
	  fi; \
	  grep -E '^FAIL|Assertion failed' $(MERGE_BUILD)/faults/$$fault.log | head -3; \
	done
