{
  "top": "putian_qe",
  "files": [
    "rtl/qe_pkg.sv",
    "rtl/putian_qe.sv",
    "rtl/qe_[a-o]*.sv",
    "rtl/qe_p[!k]*.sv",
    "rtl/qe_[q-z]*.sv",
    "model/macros/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "putian_qe_tb",
    "files": [
      "model/qe_model_pkg.sv",
      "tb/putian_qe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=replay",
      "+test=gate",
      "+test=invalidate",
      "+test=completion",
      "+test=overflow",
      "+test=protocol +seed=4",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/putian_qe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wr_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
