{
  "top": "sketch_row",
  "files": [
    "rtl/hhm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/row_hash.sv",
    "rtl/row_update.sv",
    "rtl/row_scrubber.sv",
    "rtl/sketch_row.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sketch_row_tb",
    "files": ["tb/sketch_row_tb.sv"],
    "inc": [],
    "data": ["tests/cases/sketch_row"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=counters",
      "+test=keys",
      "+test=reset",
      "+test=sweep",
      "+test=aging",
      "+test=switch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hhm_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/sketch_row/setup.tcl", "sdc": ["constraints/sketch_row_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
