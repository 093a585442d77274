// ----------------------------------------------------------------
// files.f  Chip testbench file list, from the project root
// ----------------------------------------------------------------
+define+FUNCTIONAL
+incdir+tb
tb/ttm_ref_pkg.sv
tb/ttm_tb_pkg.sv
rtl/common/ttm_clock_inv.sv
rtl/common/ttm_delay_line.sv
rtl/common/ttm_lane_even.sv
rtl/common/ttm_pad_in.sv
rtl/common/ttm_pad_iovdd.sv
rtl/common/ttm_pad_iovss.sv
rtl/common/ttm_pad_out.sv
rtl/common/ttm_pad_vdd.sv
rtl/common/ttm_pad_vss.sv
rtl/common/ttm_reset_sync.sv
rtl/common/ttm_sync2.sv
rtl/beam/ttm_beam_pkg.sv
rtl/beam/ttm_beam.sv
rtl/beam/ttm_beam_admit.sv
rtl/beam/ttm_beam_bound.sv
rtl/beam/ttm_beam_calib.sv
rtl/beam/ttm_beam_correct.sv
rtl/beam/ttm_beam_decode.sv
rtl/beam/ttm_beam_extend.sv
rtl/beam/ttm_beam_gate.sv
rtl/beam/ttm_beam_regs.sv
rtl/beam/ttm_beam_tag.sv
rtl/beam/ttm_bist_collar.sv
rtl/beam/ttm_chan_fifo.sv
rtl/beam/ttm_sram_cal.sv
rtl/beam/ttm_sram_fifo.sv
rtl/merge/ttm_beam_tree.sv
rtl/merge/ttm_merge_node.sv
rtl/merge/ttm_port_buffer.sv
rtl/merge/ttm_prefetch.sv
rtl/merge/ttm_top_merge.sv
rtl/top/ttm_bist_seq.sv
rtl/top/ttm_clock_gate.sv
rtl/top/ttm_link_fifo.sv
rtl/top/ttm_link_rx.sv
rtl/top/ttm_out_fifo.sv
rtl/top/ttm_reg_bus.sv
rtl/top/ttm_reset_ctrl.sv
rtl/top/ttm_serializer.sv
rtl/top/ttm_shot_unit.sv
rtl/top/ttm_spi_slave.sv
rtl/top/ttm_top.sv
rtl/top/ttm_top_regs.sv
rtl/top/ttm_word_assembler.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/ttm_link_driver.sv
tb/ttm_spi_master.sv
tb/ttm_recorder.sv
tb/ttm_tb.sv
