{
  "top": "iwa_slice",
  "files": [
    "build/eco/src/rtl/iwa_pkg.sv",
    "build/eco/src/rtl/common/iwa_clock_gate.sv",
    "build/eco/src/rtl/common/iwa_sram_256x128.sv",
    "build/eco/src/rtl/slice/iwa_slice_fifo.sv",
    "build/eco/src/rtl/slice/iwa_slice_conflict.sv",
    "build/eco/src/rtl/slice/iwa_slice_tracker.sv",
    "build/eco/src/rtl/slice/iwa_slice_notice_queue.sv",
    "build/eco/src/rtl/slice/iwa_slice_filter.sv",
    "build/eco/src/rtl/slice/iwa_slice.sv"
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
    "top": "iwa_tb",
    "files": [
      "build/eco/src/rtl/common/iwa_reset_sync.sv",
      "build/eco/src/rtl/common/iwa_sync.sv",
      "build/eco/src/rtl/common/iwa_regfile_64x64.sv",
      "build/eco/src/rtl/commit/iwa_commit_entry.sv",
      "build/eco/src/rtl/commit/iwa_commit_port.sv",
      "build/eco/src/rtl/commit/iwa_commit_egress.sv",
      "build/eco/src/rtl/commit/iwa_commit.sv",
      "build/eco/src/rtl/top/iwa_event_counter.sv",
      "build/eco/src/rtl/top/iwa_core_registers.sv",
      "build/eco/src/rtl/top/iwa_apb_registers.sv",
      "build/eco/src/rtl/top/iwa_apb_slave.sv",
      "build/eco/src/rtl/top/iwa_bridge_fifo.sv",
      "build/eco/src/rtl/top/iwa_ingress.sv",
      "build/eco/src/rtl/top/iwa_header_arbiter.sv",
      "build/eco/src/rtl/top/iwa_header_crossbar.sv",
      "build/eco/src/rtl/top/iwa_update_router.sv",
      "build/eco/src/rtl/top/iwa_completion_router.sv",
      "build/eco/src/rtl/top/iwa_release_router.sv",
      "build/eco/src/rtl/top/iwa.sv",
      "build/eco/src/tb/iwa_tb_pkg.sv",
      "build/eco/src/tb/iwa_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=filter_off",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=ct_pool",
      "+test=sram_port",
      "+test=notice_order",
      "+test=stale_memory",
      "+test=overflow_parity",
      "+test=errors_regs",
      "+test=same_line",
      "+test=counterexamples +late_stepping"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iwa_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iwa_slice/config.mk",
    "sdc": [
      "constraints/iwa_slice.sdc"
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
