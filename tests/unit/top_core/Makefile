# ----------------------------------------------------------------
# Makefile  Top core unit tests in Verilator
# ----------------------------------------------------------------

HERE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(HERE)/../../../build/top-core/unit
KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
         -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
VFLAGS = --binary --timing --assert --timescale 1ps/1ps -j 4

TESTS = reg_path out_path

.PHONY: all $(TESTS)

all: $(TESTS)

$(TESTS):
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module tb_$@ -Mdir $(BUILD)/$@ \
	  $(HERE)/kit.vlt -F $(HERE)/$@.f $(CELLS)
	$(BUILD)/$@/Vtb_$@
