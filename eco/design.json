{
  "top": "mudbanker_sar",
  "files": [
    "build/eco/rtl/sync_bit.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_2p_512x32.sv",
    "build/eco/rtl/sram_1p_256x64.sv",
    "build/eco/rtl/sram_1p_256x32.sv",
    "build/eco/rtl/ing_line_writer.sv",
    "build/eco/rtl/ing_transposer.sv",
    "build/eco/rtl/ptr_interpreter.sv",
    "build/eco/rtl/ing_cell_port.sv",
    "build/eco/rtl/egr_cell_port.sv",
    "build/eco/rtl/aligner_lane.sv",
    "build/eco/rtl/ptr_generator.sv",
    "build/eco/rtl/egr_transposer.sv",
    "build/eco/rtl/egr_line_reader.sv",
    "build/eco/rtl/ahb_regs.sv",
    "build/eco/rtl/mudbanker_sar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "line_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_mudbanker_sar",
    "files": [
      "build/eco/model/sar_model_pkg.sv",
      "build/eco/tb/tb_mudbanker_sar.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=alarms",
      "+test=j0move",
      "+test=store",
      "+test=ahb_inflight",
      "+test=eco_recentre",
      "+test=eco_wait16",
      "+test=eco_overflow",
      "+test=eco_offset15",
      "+test=offset15 +then=resets",
      "+test=stall_under",
      "+test=stall_over"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/sar_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_paths_at_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
