# the top with STATUS.error_seen and the next ID revision, made in metal on
# the ECO revision's routed database, around the ECO slice and the base
# commit unit
name = "iwa-metal"
design = "designs/iwa.metal.json"

[files]
synth = "build/metal/synth/iwa/netlist.v"
def = "build/metal/flow/iwa/final.def"
gds = "build/metal/flow/iwa/final.gds"

# the SRAM entries stand here too, so that the list keeps the base's order
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "iwa_slice"
lef = "build/eco/flow/iwa_slice/abstract/iwa_slice.lef"
gds = "build/eco/flow/iwa_slice/final.gds"
lib = { slow = "build/eco/flow/iwa_slice/abstract/iwa_slice_slow.lib", typical = "build/eco/flow/iwa_slice/abstract/iwa_slice_typical.lib", fast = "build/eco/flow/iwa_slice/abstract/iwa_slice_fast.lib" }

[[macro]]
name = "iwa_commit"
lef = "build/flow/iwa_commit/abstract/iwa_commit.lef"
gds = "build/flow/iwa_commit/final.gds"
lib = { slow = "build/flow/iwa_commit/abstract/iwa_commit_slow.lib", typical = "build/flow/iwa_commit/abstract/iwa_commit_typical.lib", fast = "build/flow/iwa_commit/abstract/iwa_commit_fast.lib" }

# per-port force, as in the ECO revision
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.u_registers.force_q"]
reason = "static force bits, written over APB and taken into the core clock by the two flops of u_force_sync"

[frozen]
start = "build/eco/flow/iwa/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "the change reconnects spare cells that the base layers already hold, so every cell keeps its master and place"
