{
  "top": "mpls_lookup",
  "files": [
    "rtl/mpls_pkg.sv",
    "rtl/secded_pkg.sv",
    "rtl/spine_pkg.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_correct.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_way.sv",
    "rtl/mpls_bank.sv",
    "rtl/sram_256x32.sv",
    "rtl/spine_reset.sv",
    "rtl/spine_header.sv",
    "rtl/spine_classify.sv",
    "rtl/spine_command.sv",
    "rtl/spine_context_map.sv",
    "rtl/spine_hash.sv",
    "rtl/spine_issue.sv",
    "rtl/spine_bank_port.sv",
    "rtl/spine_gather.sv",
    "rtl/spine_resolver.sv",
    "rtl/spine_output_queue.sv",
    "rtl/spine_admission.sv",
    "rtl/spine_bus_stage.sv",
    "rtl/mpls_lookup.sv"
  ],
  "inc": [],
  "defines": [
    "MPLS_NUM_BANKS=4"
  ],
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
    "top": "mpls_lookup_tb",
    "files": [
      "tb/mpls_model_pkg.sv",
      "tb/mpls_bench_pkg.sv",
      "tb/mpls_lookup_tb.sv"
    ],
    "inc": [],
    "defines": [
      "MPLS_NUM_BANKS=4"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=backpressure",
      "+test=config",
      "+test=errors",
      "+test=saturation",
      "+test=classes",
      "+test=throughbus",
      "+test=reset",
      "+test=mixed",
      "+test=sweep",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mpls_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "mpls_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top_4banks/config.mk",
    "sdc": [
      "constraints/mpls_lookup_func.sdc"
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
