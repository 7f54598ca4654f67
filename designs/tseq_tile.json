{
  "top": "tseq_tile",
  "files": [
    "rtl/common/tseq_pkg.sv",
    "rtl/common/tseq_clock_gate.sv",
    "rtl/common/tseq_compose.sv",
    "rtl/tile/tseq_code_table.sv",
    "rtl/tile/tseq_pattern_match.sv",
    "rtl/tile/tseq_pattern_unit.sv",
    "rtl/tile/tseq_tile.sv",
    "rtl/tile/tseq_tile_compose.sv",
    "rtl/tile/tseq_tile_config.sv",
    "rtl/tile/tseq_tile_input.sv",
    "rtl/tile/tseq_transition_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tseq_tb",
    "files": [
      "rtl/common/tseq_reset_sync.sv",
      "rtl/common/tseq_sync.sv",
      "rtl/top/tseq_ahb.sv",
      "rtl/top/tseq_compose_stage.sv",
      "rtl/top/tseq_mbist.sv",
      "rtl/top/tseq_record.sv",
      "rtl/top/tseq_record_ram.sv",
      "rtl/top/tseq_regs.sv",
      "rtl/top/tseq_resolve.sv",
      "rtl/top/tseq_timestamp.sv",
      "rtl/top/tseq_top.sv",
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
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/spec.rst",
  "model": [
    "model/tseq_model_pkg.sv"
  ],
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tseq_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
