{
  "top": "iwa_commit",
  "files": [
    "rtl/iwa_pkg.sv",
    "rtl/common/iwa_clock_gate.sv",
    "rtl/common/iwa_regfile_64x64.sv",
    "rtl/commit/iwa_commit_entry.sv",
    "rtl/commit/iwa_commit_port.sv",
    "rtl/commit/iwa_commit_egress.sv",
    "rtl/commit/iwa_commit.sv"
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
    "top": "iwa_commit_tb",
    "files": [
      "tb/iwa_commit_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+seed=1",
      "+seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iwa_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iwa_commit/config.mk",
    "sdc": [
      "constraints/iwa_commit.sdc"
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
