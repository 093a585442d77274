{
  "top": "ttm_beam",
  "files": [
    "build/gated/src/rtl/beam/ttm_beam_pkg.sv",
    "build/gated/src/rtl/merge/ttm_beam_tree.sv",
    "build/gated/src/rtl/merge/ttm_merge_node.sv",
    "build/gated/src/rtl/merge/ttm_port_buffer.sv",
    "build/gated/src/rtl/merge/ttm_prefetch.sv",
    "build/gated/src/rtl/merge/ttm_top_merge.sv",
    "build/gated/src/rtl/beam/ttm_beam_admit.sv",
    "build/gated/src/rtl/beam/ttm_beam_bound.sv",
    "build/gated/src/rtl/beam/ttm_beam_calib.sv",
    "build/gated/src/rtl/beam/ttm_beam_correct.sv",
    "build/gated/src/rtl/beam/ttm_beam_decode.sv",
    "build/gated/src/rtl/beam/ttm_beam_extend.sv",
    "build/gated/src/rtl/beam/ttm_beam_gate.sv",
    "build/gated/src/rtl/beam/ttm_beam_regs.sv",
    "build/gated/src/rtl/beam/ttm_beam_tag.sv",
    "build/gated/src/rtl/beam/ttm_bist_collar.sv",
    "build/gated/src/rtl/beam/ttm_chan_fifo.sv",
    "build/gated/src/rtl/beam/ttm_sram_cal.sv",
    "build/gated/src/rtl/beam/ttm_sram_fifo.sv",
    "build/gated/src/rtl/top/ttm_clock_gate.sv",
    "build/gated/src/rtl/beam/ttm_beam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ttm_tb",
    "files": [
      "build/gated/src/rtl/common/ttm_clock_inv.sv",
      "build/gated/src/rtl/common/ttm_delay_line.sv",
      "build/gated/src/rtl/common/ttm_lane_even.sv",
      "build/gated/src/rtl/common/ttm_pad_in.sv",
      "build/gated/src/rtl/common/ttm_pad_iovdd.sv",
      "build/gated/src/rtl/common/ttm_pad_iovss.sv",
      "build/gated/src/rtl/common/ttm_pad_out.sv",
      "build/gated/src/rtl/common/ttm_pad_vdd.sv",
      "build/gated/src/rtl/common/ttm_pad_vss.sv",
      "build/gated/src/rtl/common/ttm_reset_sync.sv",
      "build/gated/src/rtl/common/ttm_sync2.sv",
      "build/gated/src/rtl/top/ttm_bist_seq.sv",
      "build/gated/src/rtl/top/ttm_clock_gate.sv",
      "build/gated/src/rtl/top/ttm_link_fifo.sv",
      "build/gated/src/rtl/top/ttm_link_rx.sv",
      "build/gated/src/rtl/top/ttm_out_fifo.sv",
      "build/gated/src/rtl/top/ttm_reg_bus.sv",
      "build/gated/src/rtl/top/ttm_reset_ctrl.sv",
      "build/gated/src/rtl/top/ttm_serializer.sv",
      "build/gated/src/rtl/top/ttm_shot_unit.sv",
      "build/gated/src/rtl/top/ttm_spi_slave.sv",
      "build/gated/src/rtl/top/ttm_top_regs.sv",
      "build/gated/src/rtl/top/ttm_word_assembler.sv",
      "build/gated/src/rtl/top/ttm_top.sv",
      "build/gated/src/tb/ttm_ref_pkg.sv",
      "build/gated/src/tb/ttm_tb_pkg.sv",
      "build/gated/src/tb/ttm_link_driver.sv",
      "build/gated/src/tb/ttm_recorder.sv",
      "build/gated/src/tb/ttm_spi_master.sv",
      "build/gated/src/tb/ttm_tb.sv"
    ],
    "inc": [
      "build/gated/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gates +seed=2",
      "+test=resets +seed=3",
      "+test=links +seed=4",
      "+test=order +seed=5",
      "+test=stall +seed=6",
      "+test=calib +seed=7",
      "+test=model_cases +seed=8",
      "+test=epochs +seed=9",
      "+test=registers +seed=10",
      "+test=dead_link +seed=11",
      "+test=bist_queued +seed=12"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_beam0"
  },
  "spec": "doc/specification.rst",
  "model": "build/gated/src/tb/ttm_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ttm_beam_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
