{
  "top": "ernak_mgs",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "dfe_clk",
      "period_ns": 8.1378,
      "target_ns": 8.1378
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ernak_mgs_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/ernak_mgs_tb_pkg.sv",
      "tb/ernak_mgs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=energy",
      "+test=collisions",
      "+test=resets",
      "+test=reset_traffic",
      "+test=reset_sweep",
      "+test=state_port",
      "+test=ring_frames",
      "+test=peak_floor",
      "+test=peak_floor_sweep",
      "+test=report_abort"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ernak_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
