{
  "top": "tseq_top",
  "files": [
    "build/tseq_top_lp/src/rtl/common/tseq_pkg.sv",
    "build/tseq_top_lp/src/rtl/common/tseq_clock_gate.sv",
    "build/tseq_top_lp/src/rtl/common/tseq_compose.sv",
    "build/tseq_top_lp/src/rtl/common/tseq_reset_sync.sv",
    "build/tseq_top_lp/src/rtl/common/tseq_sync.sv",
    "build/tseq_top_lp/src/rtl/tile/tseq_code_table.sv",
    "build/tseq_top_lp/src/rtl/tile/tseq_pattern_match.sv",
    "build/tseq_top_lp/src/rtl/tile/tseq_pattern_unit.sv",
    "build/tseq_top_lp/src/rtl/tile/tseq_tile.sv",
    "build/tseq_top_lp/src/rtl/tile/tseq_tile_compose.sv",
    "build/tseq_top_lp/src/rtl/tile/tseq_tile_config.sv",
    "build/tseq_top_lp/src/rtl/tile/tseq_tile_input.sv",
    "build/tseq_top_lp/src/rtl/tile/tseq_transition_table.sv",
    "build/tseq_top_lp/src/rtl/top/tseq_ahb.sv",
    "build/tseq_top_lp/src/rtl/top/tseq_bist_log.sv",
    "build/tseq_top_lp/src/rtl/top/tseq_compose_stage.sv",
    "build/tseq_top_lp/src/rtl/top/tseq_mbist.sv",
    "build/tseq_top_lp/src/rtl/top/tseq_record.sv",
    "build/tseq_top_lp/src/rtl/top/tseq_record_ram.sv",
    "build/tseq_top_lp/src/rtl/top/tseq_regs.sv",
    "build/tseq_top_lp/src/rtl/top/tseq_resolve.sv",
    "build/tseq_top_lp/src/rtl/top/tseq_timestamp.sv",
    "build/tseq_top_lp/src/rtl/top/tseq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "tseq_tb",
    "files": [
      "build/tseq_top_lp/src/model/tseq_model_pkg.sv",
      "build/tseq_top_lp/src/tb/tseq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle+hold_release+drain_backlog",
      "+test=twotile+hold_twotile+mode_edge",
      "+test=ahb+enable_edge+hold_write+hold_edge+read_hold",
      "+test=stream+queue_pressure+full_backlog",
      "+test=bist+bist_fail+bist_log+bist_core_reset+bist_bus_reset+bist_busy_start+bist_banks",
      "+test=core_reset+release_window+reset_traffic+hold_reset+hold_reset_traffic",
      "+test=bus_reset+cut_write+hold_bus_reset+hold_cut_write",
      "+test=rearm+hold_pipeline+hold_rearm+backlog_alternate",
      "+test=valid+saturation",
      "+test=quiescent+backlog_random",
      "+test=tables+trigger_matrix+pattern_values"
    ]
  },
  "spec": "doc/spec.rst",
  "model": [
    "build/tseq_top_lp/src/model/tseq_model_pkg.sv"
  ],
  "macros": [
    "fakeram7_128x64",
    "tseq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/q256/tseq_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
