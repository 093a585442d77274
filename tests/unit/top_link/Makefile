# ----------------------------------------------------------------
# Makefile  Unit test of the link receiver and shot unit
# ----------------------------------------------------------------

HERE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT  := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/top-link/unit
KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
         -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PADS  := -v $(KIT)/sg13g2_io/verilog/sg13g2_io.v

MODULES := ttm_sync2 ttm_reset_sync ttm_clock_inv ttm_pad_in ttm_pad_out \
           ttm_pad_vdd ttm_pad_vss ttm_pad_iovdd ttm_pad_iovss \
           ttm_delay_line ttm_lane_even ttm_link_fifo ttm_word_assembler \
           ttm_link_rx ttm_shot_unit ttm_reset_ctrl

.PHONY: sim lint clean

sim: $(BUILD)/verilator/Vtb_top_link
	cd $(BUILD) && ./verilator/Vtb_top_link

$(BUILD)/verilator/Vtb_top_link: $(HERE)/files.f $(HERE)/tb_top_link.sv $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/top/*.sv)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps \
	  --top-module tb_top_link --Mdir $(BUILD)/verilator \
	  -F $(HERE)/files.f $(CELLS) $(HERE)/lint.vlt

lint:
	@for module in $(MODULES); do \
	  echo "lint $$module"; \
	  verilator --lint-only --quiet -Wall --timescale 1ns/1ps \
	    -y $(ROOT)/rtl/common -y $(ROOT)/rtl/top --top-module $$module \
	    $(HERE)/lint.vlt $(ROOT)/rtl/*/$$module.sv $(CELLS) $(PADS) || exit 1; \
	done

clean:
	rm -rf $(BUILD)
