include = ["signoff/iwa.limits.toml", "signoff/iwa.bumps.toml"]
design = "designs/iwa.json"

[files]
synth = "build/synth/iwa/netlist.v"
def = "build/flow/iwa/final.def"
gds = "build/flow/iwa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iwa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iwa.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "iwa_slice"
lef = "build/flow/iwa_slice/abstract/iwa_slice.lef"
gds = "build/flow/iwa_slice/final.gds"
lib = { slow = "build/flow/iwa_slice/abstract/iwa_slice_slow.lib", typical = "build/flow/iwa_slice/abstract/iwa_slice_typical.lib", fast = "build/flow/iwa_slice/abstract/iwa_slice_fast.lib" }

[[macro]]
name = "iwa_commit"
lef = "build/flow/iwa_commit/abstract/iwa_commit.lef"
gds = "build/flow/iwa_commit/final.gds"
lib = { slow = "build/flow/iwa_commit/abstract/iwa_commit_slow.lib", typical = "build/flow/iwa_commit/abstract/iwa_commit_typical.lib", fast = "build/flow/iwa_commit/abstract/iwa_commit_fast.lib" }

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_gray_q", "u_response_fifo.write_gray_q"]
reason = "Gray-coded write pointers of the bridge FIFOs, two flops in the reading domain"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.entry*", "u_response_fifo.entry*"]
reason = "FIFO words, held from their write until the synchronized write pointer shows them to the reader"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.stage2", "u_apb_running_sync.stage2", "u_core_registers.init_done_q"]
reason = "APB reset state into the core, the core's view of it back to the APB side, and initialization done"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through two flops in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_en holds both synchronized resets inactive while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after global placement"
