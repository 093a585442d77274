../../../rtl/common/ttm_sync2.sv
../../../rtl/common/ttm_reset_sync.sv
../../../rtl/common/ttm_clock_inv.sv
../../../rtl/common/ttm_lane_even.sv
../../../rtl/common/ttm_delay_line.sv
../../../rtl/top/ttm_link_fifo.sv
../../../rtl/top/ttm_word_assembler.sv
../../../rtl/top/ttm_link_rx.sv
../../../rtl/top/ttm_shot_unit.sv
../../../rtl/top/ttm_reset_ctrl.sv
tb_top_link.sv
