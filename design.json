{
  "top": "mudbanker_sar",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/ing_line_writer.sv",
    "rtl/ing_transposer.sv",
    "rtl/ptr_interpreter.sv",
    "rtl/ing_cell_port.sv",
    "rtl/egr_cell_port.sv",
    "rtl/aligner_lane.sv",
    "rtl/ptr_generator.sv",
    "rtl/egr_transposer.sv",
    "rtl/egr_line_reader.sv",
    "rtl/ahb_regs.sv",
    "rtl/mudbanker_sar.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "fab_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "line_clk", "period_ns": 12.86, "target_ns": 12.86}
  ],
  "reset": {"port": "fab_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "line_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_mudbanker_sar",
    "files": ["model/sar_model_pkg.sv", "tb/tb_mudbanker_sar.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=justify",
      "+test=alarms",
      "+test=resets",
      "+test=j0move",
      "+test=stall_under",
      "+test=stall_over",
      "+test=store",
      "+test=paths96",
      "+test=ahb_inflight",
      "+test=collision",
      "+test=offset15"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sar_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "bench_paths_at_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
