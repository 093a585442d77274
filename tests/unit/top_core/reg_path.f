../../../rtl/common/ttm_sync2.sv
../../../rtl/top/ttm_spi_slave.sv
../../../rtl/top/ttm_reg_bus.sv
../../../rtl/top/ttm_top_regs.sv
../../../rtl/top/ttm_bist_seq.sv
tb_cfg_beam.sv
tb_reg_path.sv
