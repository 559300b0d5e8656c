{
  "top": "fab_engine",
  "files": [
    "rtl/fab_pkg.sv",
    "rtl/lib/fab_fp32_add.sv",
    "rtl/lib/fab_fp32_add_align.sv",
    "rtl/lib/fab_fp32_add_increment.sv",
    "rtl/lib/fab_fp32_add_leading.sv",
    "rtl/lib/fab_fp32_add_magnitude.sv",
    "rtl/lib/fab_fp32_add_normalize.sv",
    "rtl/lib/fab_fp32_add_select.sv",
    "rtl/lib/fab_fp32_carry_save.sv",
    "rtl/lib/fab_fp32_increment.sv",
    "rtl/lib/fab_fp32_leading_zeros.sv",
    "rtl/lib/fab_fp32_mul.sv",
    "rtl/lib/fab_fp32_normalize.sv",
    "rtl/lib/fab_fp32_prefix_add.sv",
    "rtl/lib/fab_clock_gate.sv",
    "rtl/lib/fab_reset_sync.sv",
    "rtl/lib/fab_sram_128x64.sv",
    "rtl/lib/fab_sram_256x128.sv",
    "rtl/lib/fab_sram_256x256.sv",
    "rtl/lib/fab_sram_64x256.sv",
    "rtl/lib/fab_sync.sv",
    "rtl/tile/fab_tile.sv",
    "rtl/tile/fab_tile_accumulator.sv",
    "rtl/tile/fab_tile_adder_tree.sv",
    "rtl/tile/fab_tile_align.sv",
    "rtl/tile/fab_tile_column_buffer.sv",
    "rtl/tile/fab_tile_dot.sv",
    "rtl/tile/fab_tile_exp2_fixed.sv",
    "rtl/tile/fab_tile_exp2_table.sv",
    "rtl/tile/fab_tile_exponent_max.sv",
    "rtl/tile/fab_tile_gradient_multiply.sv",
    "rtl/tile/fab_tile_gradient_round.sv",
    "rtl/tile/fab_tile_group_round.sv",
    "rtl/tile/fab_tile_group_sum.sv",
    "rtl/tile/fab_tile_lane_multiply.sv",
    "rtl/tile/fab_tile_lane_select.sv",
    "rtl/tile/fab_tile_result_delay.sv",
    "rtl/tile/fab_tile_row_buffer.sv",
    "rtl/tile/fab_tile_side_pipe.sv",
    "rtl/tile/fab_tile_softmax.sv",
    "rtl/top/fab_acc_access.sv",
    "rtl/top/fab_ahb_regs.sv",
    "rtl/top/fab_bcast_source.sv",
    "rtl/top/fab_copy_reg.sv",
    "rtl/top/fab_copy_word.sv",
    "rtl/top/fab_dq_path.sv",
    "rtl/top/fab_dq_stage.sv",
    "rtl/top/fab_kv_feeder.sv",
    "rtl/top/fab_late_select.sv",
    "rtl/top/fab_ld_feeder.sv",
    "rtl/top/fab_loader.sv",
    "rtl/top/fab_loader_port.sv",
    "rtl/top/fab_merge_enable.sv",
    "rtl/top/fab_merge_tree.sv",
    "rtl/top/fab_pass_ctrl.sv",
    "rtl/top/fab_pds_feeder.sv",
    "rtl/top/fab_result_arbiter.sv",
    "rtl/top/fab_sequencer.sv",
    "rtl/top/fab_step_scheduler.sv",
    "rtl/fab_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fab_engine_tb",
    "files": [
      "tb/fab_tb_ahb_master.sv",
      "tb/fab_tb_port_monitor.sv",
      "tb/fab_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=late_grant",
      "+test=wrong_grant",
      "+test=resout_hold,pass_end",
      "+test=reset_compute",
      "+test=power_up_capture,reset_fabric",
      "+test=ahb",
      "+test=special",
      "+test=keybase",
      "+test=early_return"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fab_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fab_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
