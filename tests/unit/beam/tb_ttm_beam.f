+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
../../../rtl/beam/ttm_beam_pkg.sv
../../../rtl/beam/ttm_sram_cal.sv
../../../rtl/beam/ttm_sram_fifo.sv
../../../rtl/beam/ttm_beam_decode.sv
../../../rtl/beam/ttm_beam_extend.sv
../../../rtl/beam/ttm_beam_calib.sv
../../../rtl/beam/ttm_beam_correct.sv
../../../rtl/beam/ttm_beam_tag.sv
../../../rtl/beam/ttm_beam_gate.sv
../../../rtl/beam/ttm_beam_admit.sv
../../../rtl/beam/ttm_chan_fifo.sv
../../../rtl/beam/ttm_beam_bound.sv
../../../rtl/beam/ttm_beam_regs.sv
../../../rtl/beam/ttm_bist_collar.sv
../../../rtl/beam/ttm_beam.sv
../../../rtl/merge/ttm_beam_tree.sv
tb_ttm_beam.sv
