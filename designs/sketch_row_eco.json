{
  "top": "sketch_row",
  "files": [
    "build/eco/src/rtl/hhm_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_2p_128x64.sv",
    "build/eco/src/rtl/row_hash.sv",
    "build/eco/src/rtl/row_update.sv",
    "build/eco/src/rtl/row_scrubber.sv",
    "build/eco/src/rtl/sketch_row.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sketch_row_tb",
    "files": ["build/eco/src/tb/sketch_row_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases/sketch_row"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/sketch_row",
      "+test=counters +cases=build/eco/src/tests/cases/sketch_row",
      "+test=keys +cases=build/eco/src/tests/cases/sketch_row",
      "+test=reset +cases=build/eco/src/tests/cases/sketch_row",
      "+test=sweep +cases=build/eco/src/tests/cases/sketch_row",
      "+test=aging +cases=build/eco/src/tests/cases/sketch_row",
      "+test=switch +cases=build/eco/src/tests/cases/sketch_row"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/hhm_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/sketch_row/setup.tcl", "sdc": ["constraints/sketch_row_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
