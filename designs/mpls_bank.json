{
  "top": "mpls_bank",
  "files": [
    "rtl/mpls_pkg.sv",
    "rtl/secded_pkg.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_correct.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_way.sv",
    "rtl/mpls_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mpls_bank_tb",
    "files": [
      "tb/mpls_model_pkg.sv",
      "tb/mpls_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=responses",
      "+test=errors",
      "+test=reset",
      "+test=scrub",
      "+test=writeback",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mpls_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/mpls_bank_func.sdc"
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
