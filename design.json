{
  "top": "tseq_top",
  "files": [
    "rtl/common/tseq_pkg.sv",
    "rtl/common/tseq_clock_gate.sv",
    "rtl/common/tseq_compose.sv",
    "rtl/common/tseq_reset_sync.sv",
    "rtl/common/tseq_sync.sv",
    "rtl/tile/tseq_code_table.sv",
    "rtl/tile/tseq_pattern_match.sv",
    "rtl/tile/tseq_pattern_unit.sv",
    "rtl/tile/tseq_tile.sv",
    "rtl/tile/tseq_tile_compose.sv",
    "rtl/tile/tseq_tile_config.sv",
    "rtl/tile/tseq_tile_input.sv",
    "rtl/tile/tseq_transition_table.sv",
    "rtl/top/tseq_ahb.sv",
    "rtl/top/tseq_compose_stage.sv",
    "rtl/top/tseq_mbist.sv",
    "rtl/top/tseq_record.sv",
    "rtl/top/tseq_record_ram.sv",
    "rtl/top/tseq_regs.sv",
    "rtl/top/tseq_resolve.sv",
    "rtl/top/tseq_timestamp.sv",
    "rtl/top/tseq_top.sv"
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
      "model/tseq_model_pkg.sv",
      "tb/tseq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=twotile",
      "+test=ahb",
      "+test=stream",
      "+test=bist+bist_fail",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=rearm",
      "+test=valid+saturation",
      "+test=quiescent",
      "+test=tables"
    ]
  },
  "spec": "doc/spec.rst",
  "model": [
    "model/tseq_model_pkg.sv"
  ],
  "macros": [
    "fakeregfile_128x64",
    "tseq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tseq_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
