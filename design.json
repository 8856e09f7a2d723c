{
  "top": "yacuiba_bicm",
  "files": [
    "rtl/yacuiba_pkg.sv",
    "rtl/rotation_tables_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/scan_stagger.sv",
    "rtl/bist_collar.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/twist_writer.sv",
    "rtl/row_reader.sv",
    "rtl/bit_demux.sv",
    "rtl/cell_addr_gen.sv",
    "rtl/pair_writer.sv",
    "rtl/lane_reader.sv",
    "rtl/rotation_mapper.sv",
    "rtl/apb_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/block_ctrl.sv",
    "rtl/yacuiba_bicm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yacuiba_bicm_tb",
    "files": [
      "tb/yacuiba_bicm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=mixed,write_spread",
      "+test=random +seed=5147",
      "+test=backpressure",
      "+test=bad_headers,one_beat_block,drop_count",
      "+test=ti_boundary",
      "+test=bist,bist_at_header,bist_status_end,bist_results_clear",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bicm_model",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
