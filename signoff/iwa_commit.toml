include = "signoff/iwa_commit.limits.toml"
design = "designs/iwa_commit.json"

[files]
synth = "build/synth/iwa_commit/netlist.v"
def = "build/flow/iwa_commit/final.def"
gds = "build/flow/iwa_commit/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iwa_commit.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iwa_commit.sdc"]

# partition pins: inputs arrive by 60% of the period, outputs leave by 25%
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 75.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# in the slices, which the top's testbench runs around the commit unit
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after global placement"

# the whole top around the commit unit, with the slices' real decisions and revokes
[[extra_bench]]
top = "iwa_tb"
files = [
  "rtl/common/iwa_reset_sync.sv",
  "rtl/common/iwa_sync.sv",
  "rtl/common/iwa_sram_256x128.sv",
  "rtl/slice/iwa_slice_fifo.sv",
  "rtl/slice/iwa_slice_conflict.sv",
  "rtl/slice/iwa_slice_tracker.sv",
  "rtl/slice/iwa_slice_notice_queue.sv",
  "rtl/slice/iwa_slice_filter.sv",
  "rtl/slice/iwa_slice.sv",
  "rtl/top/iwa_event_counter.sv",
  "rtl/top/iwa_core_registers.sv",
  "rtl/top/iwa_apb_registers.sv",
  "rtl/top/iwa_apb_slave.sv",
  "rtl/top/iwa_bridge_fifo.sv",
  "rtl/top/iwa_ingress.sv",
  "rtl/top/iwa_header_arbiter.sv",
  "rtl/top/iwa_header_crossbar.sv",
  "rtl/top/iwa_update_router.sv",
  "rtl/top/iwa_completion_router.sv",
  "rtl/top/iwa_release_router.sv",
  "rtl/top/iwa.sv",
  "tb/iwa_tb_pkg.sv",
  "tb/iwa_tb.sv",
]
plusargs = [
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
  "+test=counterexamples",
]
