include = ["signoff/iwa.limits.toml", "signoff/iwa.bumps.toml", "signoff/iwa.$revision.toml"]

[vars]
revision = "base"

[[mode]]
name = "func"
sdc = ["constraints/iwa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iwa.sdc"]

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
