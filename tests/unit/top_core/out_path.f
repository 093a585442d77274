../../../rtl/common/ttm_sync2.sv
../../../rtl/common/ttm_reset_sync.sv
../../../rtl/top/ttm_reset_ctrl.sv
../../../rtl/top/ttm_clock_gate.sv
../../../rtl/top/ttm_out_fifo.sv
../../../rtl/top/ttm_serializer.sv
tb_out_path.sv
