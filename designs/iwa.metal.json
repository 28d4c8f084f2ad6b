{
  "top": "iwa",
  "files": [
    "build/metal/src/rtl/iwa_pkg.sv",
    "build/metal/src/rtl/common/iwa_clock_gate.sv",
    "build/metal/src/rtl/common/iwa_reset_sync.sv",
    "build/metal/src/rtl/common/iwa_sync.sv",
    "build/metal/src/rtl/common/iwa_sram_256x128.sv",
    "build/metal/src/rtl/common/iwa_regfile_64x64.sv",
    "build/metal/src/rtl/slice/iwa_slice_fifo.sv",
    "build/metal/src/rtl/slice/iwa_slice_conflict.sv",
    "build/metal/src/rtl/slice/iwa_slice_tracker.sv",
    "build/metal/src/rtl/slice/iwa_slice_notice_queue.sv",
    "build/metal/src/rtl/slice/iwa_slice_filter.sv",
    "build/metal/src/rtl/slice/iwa_slice.sv",
    "build/metal/src/rtl/commit/iwa_commit_entry.sv",
    "build/metal/src/rtl/commit/iwa_commit_port.sv",
    "build/metal/src/rtl/commit/iwa_commit_egress.sv",
    "build/metal/src/rtl/commit/iwa_commit.sv",
    "build/metal/src/rtl/top/iwa_event_counter.sv",
    "build/metal/src/rtl/top/iwa_core_registers.sv",
    "build/metal/src/rtl/top/iwa_apb_registers.sv",
    "build/metal/src/rtl/top/iwa_apb_slave.sv",
    "build/metal/src/rtl/top/iwa_bridge_fifo.sv",
    "build/metal/src/rtl/top/iwa_ingress.sv",
    "build/metal/src/rtl/top/iwa_header_arbiter.sv",
    "build/metal/src/rtl/top/iwa_header_crossbar.sv",
    "build/metal/src/rtl/top/iwa_update_router.sv",
    "build/metal/src/rtl/top/iwa_completion_router.sv",
    "build/metal/src/rtl/top/iwa_release_router.sv",
    "build/metal/src/rtl/top/iwa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iwa_tb",
    "files": [
      "build/metal/src/tb/iwa_tb_pkg.sv",
      "build/metal/src/tb/iwa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=counterexamples +late_stepping +error_seen"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iwa_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "iwa_slice",
    "iwa_commit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iwa/config.mk",
    "sdc": [
      "constraints/iwa.sdc"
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
