{
  "top": "flow_cache",
  "files": [
    "rtl/hhm_pkg.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/cache_hash.sv",
    "rtl/cache_table.sv",
    "rtl/cache_stash.sv",
    "rtl/cache_drain.sv",
    "rtl/cache_sweep.sv",
    "rtl/flow_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "flow_cache_tb",
    "files": [
      "tb/flow_cache_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/flow_cache"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stash",
      "+test=evict",
      "+test=epochs",
      "+test=sweep",
      "+test=hash",
      "+test=tables",
      "+test=reset",
      "+test=turn",
      "+test=copies",
      "+test=reuse",
      "+test=drain_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hhm_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow_cache/setup.tcl",
    "sdc": [
      "constraints/flow_cache_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
