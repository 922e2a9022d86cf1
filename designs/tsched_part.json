{
  "top": "tsched_part",
  "files": [
    "rtl/tsched_pkg.sv",
    "rtl/tsched_clock_gate.sv",
    "rtl/tsched_state_ram.sv",
    "rtl/tsched_flow_valid.sv",
    "rtl/tsched_elig.sv",
    "rtl/tsched_esort_bank.sv",
    "rtl/tsched_esort.sv",
    "rtl/tsched_dsort.sv",
    "rtl/tsched_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tsched_tb",
    "files": [
      "rtl/tsched_table_ram.sv",
      "rtl/tsched_enq.sv",
      "rtl/tsched_xbar_queue.sv",
      "rtl/tsched_xbar.sv",
      "rtl/tsched_axil.sv",
      "rtl/tsched_csr.sv",
      "rtl/tsched_top.sv",
      "tb/tsched_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsched_part.cfg.tcl",
    "sdc": [
      "constraints/tsched_part.func.sdc"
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
