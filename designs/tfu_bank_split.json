{
  "top": "tfu_bank",
  "files": [
    "rtl/tfu_pkg.sv",
    "rtl/tfu_bank.sv",
    "rtl/tfu_bank_convert.sv",
    "rtl/tfu_bank_demand_queue.sv",
    "rtl/tfu_bank_fill.sv",
    "rtl/tfu_bank_lookup.sv",
    "rtl/tfu_bank_miss.sv",
    "rtl/tfu_bank_prefetch_queue.sv",
    "rtl/tfu_bank_replay.sv",
    "rtl/tfu_bank_return.sv",
    "rtl/tfu_clock_gate.sv",
    "rtl/split/tfu_data_ram.sv",
    "rtl/tfu_reuse_ram.sv",
    "rtl/tfu_tag_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tfu_tb",
    "files": [
      "rtl/tfu.sv",
      "rtl/tfu_config.sv",
      "rtl/tfu_counters.sv",
      "rtl/tfu_demand_credits.sv",
      "rtl/tfu_demand_port.sv",
      "rtl/tfu_fill_arbiter.sv",
      "rtl/tfu_predictor.sv",
      "rtl/tfu_regs.sv",
      "rtl/tfu_request_stop.sv",
      "rtl/tfu_reset_sync.sv",
      "rtl/tfu_return_port.sv",
      "rtl/tfu_return_stop.sv",
      "rtl/tfu_sync.sv",
      "tb/tfu_ref_pkg.sv",
      "tb/tfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=hazards",
      "+test=aliasing",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets",
      "+test=registers",
      "+test=races",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/tfu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tfu_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
