{
  "top": "ttm_top",
  "files": [
    "rtl/beam/ttm_beam_pkg.sv",
    "rtl/merge/ttm_beam_tree.sv",
    "rtl/merge/ttm_merge_node.sv",
    "rtl/merge/ttm_port_buffer.sv",
    "rtl/merge/ttm_prefetch.sv",
    "rtl/merge/ttm_top_merge.sv",
    "rtl/beam/ttm_beam_admit.sv",
    "rtl/beam/ttm_beam_bound.sv",
    "rtl/beam/ttm_beam_calib.sv",
    "rtl/beam/ttm_beam_correct.sv",
    "rtl/beam/ttm_beam_decode.sv",
    "rtl/beam/ttm_beam_extend.sv",
    "rtl/beam/ttm_beam_gate.sv",
    "rtl/beam/ttm_beam_regs.sv",
    "rtl/beam/ttm_beam_tag.sv",
    "rtl/beam/ttm_bist_collar.sv",
    "rtl/beam/ttm_chan_fifo.sv",
    "rtl/beam/ttm_sram_cal.sv",
    "rtl/beam/ttm_sram_fifo.sv",
    "rtl/beam/ttm_beam.sv",
    "rtl/common/ttm_clock_inv.sv",
    "rtl/common/ttm_delay_line.sv",
    "rtl/common/ttm_lane_even.sv",
    "rtl/common/ttm_pad_in.sv",
    "rtl/common/ttm_pad_iovdd.sv",
    "rtl/common/ttm_pad_iovss.sv",
    "rtl/common/ttm_pad_out.sv",
    "rtl/common/ttm_pad_vdd.sv",
    "rtl/common/ttm_pad_vss.sv",
    "rtl/common/ttm_reset_sync.sv",
    "rtl/common/ttm_sync2.sv",
    "rtl/top/ttm_bist_seq.sv",
    "rtl/top/ttm_clock_gate.sv",
    "rtl/top/ttm_link_fifo.sv",
    "rtl/top/ttm_link_rx.sv",
    "rtl/top/ttm_out_fifo.sv",
    "rtl/top/ttm_reg_bus.sv",
    "rtl/top/ttm_reset_ctrl.sv",
    "rtl/top/ttm_serializer.sv",
    "rtl/top/ttm_shot_unit.sv",
    "rtl/top/ttm_spi_slave.sv",
    "rtl/top/ttm_top_regs.sv",
    "rtl/top/ttm_word_assembler.sv",
    "rtl/top/ttm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "fe_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fe_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fe_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fe_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rec_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "tb/ttm_ref_pkg.sv",
      "tb/ttm_tb_pkg.sv",
      "tb/ttm_link_driver.sv",
      "tb/ttm_recorder.sv",
      "tb/ttm_spi_master.sv",
      "tb/ttm_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=registers +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ttm_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "ttm_beam"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ttm_top_func.sdc"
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
