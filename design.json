{
  "top": "capua_mc",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/voxel_input.sv",
    "rtl/slice_store.sv",
    "rtl/voxel_lane.sv",
    "rtl/vertex_counter.sv",
    "rtl/crossing_compactor.sv",
    "rtl/divider_lane.sv",
    "rtl/vertex_output.sv",
    "rtl/edge_index_cache.sv",
    "rtl/cube_assembler.sv",
    "rtl/cube_compactor.sv",
    "rtl/emit_lane.sv",
    "rtl/waiting_buffer.sv",
    "rtl/lookup_unit.sv",
    "rtl/triangle_output.sv",
    "rtl/reg_block.sv",
    "rtl/mbist_controller.sv",
    "rtl/capua_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_reg",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "capua_mc_tb",
    "files": [
      "tb/capua_mc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=dense",
      "+test=face_heavy",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=registers",
      "+test=bist +macro_fault=22.200.37.1.6.6_1.2.9.0.6.6_7.77.3.1.7.7_12.77.3.1.7.7_4.255.0.0.7.7 +macro_sweep=9",
      "+test=parity_hold",
      "+test=random +seed=3 +period_ns=50"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reference.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/capua_mc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
