{
  "top": "tsched_top",
  "files": [
    "rtl/tsched_pkg.sv",
    "rtl/tsched_clock_gate.sv",
    "rtl/tsched_state_ram.sv",
    "rtl/tsched_flow_valid.sv",
    "rtl/tsched_elig.sv",
    "rtl/tsched_esort_bank.sv",
    "rtl/tsched_esort.sv",
    "rtl/tsched_dsort.sv",
    "rtl/tsched_part.sv",
    "rtl/tsched_table_ram.sv",
    "rtl/tsched_enq.sv",
    "rtl/tsched_xbar_queue.sv",
    "rtl/tsched_xbar.sv",
    "rtl/tsched_axil.sv",
    "rtl/tsched_csr.sv",
    "rtl/tsched_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsched_tb",
    "files": [
      "tb/tsched_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hotspot",
      "+test=idle",
      "+test=rate",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=config",
      "+test=credit",
      "+test=order",
      "+test=window",
      "+test=reset_axi_pending,reset_edge,late_order,grant_order,late_group,late_behind_late,late_behind_waiting,late_sequence,waiting_order,late_limit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsched_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "tsched_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsched_top.cfg.tcl",
    "sdc": [
      "constraints/tsched_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_departures_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
