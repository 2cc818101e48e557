{
  "top": "cwd_partition",
  "files": [
    "rtl/cwd_clock_gate.sv",
    "rtl/cwd_sync.sv",
    "rtl/cwd_sram_collar.sv",
    "rtl/cwd_bist_engine.sv",
    "rtl/cwd_part_config.sv",
    "rtl/cwd_part_filter.sv",
    "rtl/cwd_part_history.sv",
    "rtl/cwd_part_window.sv",
    "rtl/cwd_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cwd_partition_tb",
    "files": [
      "tb/cwd_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.memh"
    ],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=lost",
      "+test=saturate",
      "+test=bist",
      "+test=bist +bist_fault=2",
      "+test=bist +bist_fault=4",
      "+test=bist +bist_fault=3 +bist_stuck=0",
      "+test=reset",
      "+test=bist_read",
      "+test=bist_rebound",
      "+test=bist_psum"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cwd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cwd_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_psum_interval_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
