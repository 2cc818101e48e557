{
  "top": "cwd_top",
  "files": [
    "rtl/cwd_tables_pkg.sv",
    "rtl/cwd_bist_engine.sv",
    "rtl/cwd_clock_gate.sv",
    "build/releases/tree-1.1/rtl/cwd_part_config.sv",
    "rtl/cwd_part_filter.sv",
    "rtl/cwd_part_history.sv",
    "rtl/cwd_part_window.sv",
    "build/releases/tree-1.1/rtl/cwd_partition.sv",
    "build/releases/tree-1.1/rtl/cwd_sram_collar.sv",
    "rtl/cwd_sync.sv",
    "rtl/cwd_top.sv",
    "rtl/cwd_top_bist.sv",
    "rtl/cwd_top_bist_link.sv",
    "rtl/cwd_top_cic.sv",
    "rtl/cwd_top_cic_rail.sv",
    "build/releases/tree-1.1/rtl/cwd_top_decoder.sv",
    "rtl/cwd_top_fir.sv",
    "rtl/cwd_top_input.sv",
    "rtl/cwd_top_lane.sv",
    "rtl/cwd_top_mixer.sv",
    "rtl/cwd_top_outbuf.sv",
    "rtl/cwd_top_reset.sv",
    "rtl/cwd_top_sequencer.sv",
    "build/releases/tree-1.1/rtl/cwd_top_spine_adder.sv",
    "rtl/cwd_top_strobe.sv",
    "rtl/cwd_top_wall.sv"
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
    "sync": false
  },
  "bench": {
    "top": "cwd_top_tb",
    "files": [
      "build/releases/tree-1.1/tb/cwd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.memh"
    ],
    "seconds": 34,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist +bist_fault=23",
      "+test=bist +bist_fault=34",
      "+test=reset",
      "+test=latency",
      "+test=backtoback",
      "+test=dropout",
      "+test=stall",
      "+test=config",
      "+test=rounding",
      "+test=clip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/releases/tree-1.1/model/cwd_model.py",
  "macros": [
    "cwd_partition",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cwd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_interval_cycles",
    "claimed": 8192
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
