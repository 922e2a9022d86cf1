{
  "top": "tsched_part",
  "files": [
    "build/eco/rtl/tsched_pkg.sv",
    "build/eco/rtl/tsched_clock_gate.sv",
    "build/eco/rtl/tsched_state_ram.sv",
    "build/eco/rtl/tsched_flow_valid.sv",
    "build/eco/rtl/tsched_elig.sv",
    "build/eco/rtl/tsched_esort_bank.sv",
    "build/eco/rtl/tsched_esort.sv",
    "build/eco/rtl/tsched_dsort.sv",
    "build/eco/rtl/tsched_part.sv"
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
      "build/eco/rtl/tsched_table_ram.sv",
      "build/eco/rtl/tsched_enq.sv",
      "build/eco/rtl/tsched_xbar_queue.sv",
      "build/eco/rtl/tsched_xbar.sv",
      "build/eco/rtl/tsched_axil.sv",
      "build/eco/rtl/tsched_csr.sv",
      "build/eco/rtl/tsched_top.sv",
      "build/eco/tb/tsched_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +revision=eco",
      "+test=hotspot +revision=eco",
      "+test=idle +revision=eco",
      "+test=rate +revision=eco",
      "+test=stall +revision=eco",
      "+test=reset_core +revision=eco",
      "+test=reset_axi +revision=eco",
      "+test=config +revision=eco",
      "+test=credit +revision=eco",
      "+test=order +revision=eco",
      "+test=window +revision=eco",
      "+test=reset_axi_pending,reset_edge,late_order,grant_order,late_group,late_behind_late,late_behind_waiting,late_sequence,waiting_order,late_limit +revision=eco"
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
